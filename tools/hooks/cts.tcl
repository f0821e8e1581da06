# No limit asks for crosstalk repair, and at a block of this size its
# buffers crowd the channels.
set_signoff_parts -noise_cures 0
