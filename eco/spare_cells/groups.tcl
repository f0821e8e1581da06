# GROUP CONTENTS
# Kind, cell and count. The mix is derived in the notes from the gates that
# release 1.1's change drew.
set group_cells {
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    inv   INVx1_ASAP7_75t_R    2
    aoi22 AOI22x1_ASAP7_75t_R  2
    oai22 OAI22x1_ASAP7_75t_R  2
    xor2  XOR2x1_ASAP7_75t_R   1
    bufx2 BUFx2_ASAP7_75t_R    1
    bufx8 BUFx8_ASAP7_75t_R    1
    sdf   SDFHx1_ASAP7_75t_L   1
}

# TIES
# Every input is held low. A tie serves at most ten inputs of its own group.
set tie_master TIELOx1_ASAP7_75t_R
set tie_pin L
set group_ties {
    {sdf bufx2 bufx8 inv}
    {aoi22}
    {oai22}
    {nand2 nor2 xor2}
}

# REACH
# Every core site lies within 30 um of a complete group, around macros and
# halos. The plan keeps 3 um of that for the spread of a group's cells.
set spare_reach 30.0
set plan_reach 27
set group_window {7 5}
