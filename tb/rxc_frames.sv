package rxc_frames_pkg;

  import rxc_model_pkg::*;

  localparam int KIND_RAW  = 0;
  localparam int KIND_IPV4 = 4;
  localparam int KIND_IPV6 = 6;

  localparam int PROFILE_MIN   = 0;
  localparam int PROFILE_MIXED = 1;
  localparam int PROFILE_PLAIN = 2;
  localparam int PROFILE_LARGE = 3;

  typedef struct {
    int          port;
    logic [47:0] dmac;
    logic [47:0] smac;
    int          tags;
    logic [15:0] outer_tpid;
    logic [15:0] inner_tpid;
    logic [2:0]  pcp;
    logic [11:0] vid;
    int          kind;
    logic [15:0] ethertype;
    int          version;
    int          ihl;
    logic [5:0]  dscp;
    logic [7:0]  proto;
    logic [15:0] l4_port;
    int          fragment;
    bit          more_fragments;
    int          length;
    bit          bad_fcs;
  } frame_spec_t;

  function automatic logic [47:0] host(int index);
    return 48'h02_00_5E_10_00_00 | 48'(index);
  endfunction

  function automatic logic [47:0] group(int index);
    return 48'h01_00_5E_00_00_00 | 48'(index);
  endfunction

  localparam logic [47:0] ALL48 = 48'hFFFF_FFFF_FFFF;
  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;

  // FRAME BUILDER
  class rxc_frame_maker;
    rxc_random random;
    int        next_id;

    // frame numbers of port p are p + 5k, so that they stay unique over the ports
    function new(rxc_random random, int port);
      this.random = random;
      next_id = port + 5;
    endfunction

    function frame_spec_t plain_spec(int port, logic [47:0] dmac, int length);
      frame_spec_t s;
      s.port = port;
      s.dmac = dmac;
      s.smac = 48'h02_AA_00_00_00_00 | 48'(port << 8) | 48'(random.range(0, 255));
      s.tags = 0;
      s.outer_tpid = 16'h8100;
      s.inner_tpid = 16'h8100;
      s.pcp = 0;
      s.vid = 0;
      s.kind = KIND_IPV4;
      s.ethertype = 16'h0800;
      s.version = 4;
      s.ihl = 5;
      s.dscp = 0;
      s.proto = 17;
      s.l4_port = 16'd9999;
      s.fragment = 0;
      s.more_fragments = 0;
      s.length = length;
      s.bad_fcs = 0;
      return s;
    endfunction

    function rxc_frame build(frame_spec_t s);
      rxc_frame     f;
      byte unsigned b [$];
      int           header;
      int           data_length;
      logic [31:0]  fcs;
      logic [15:0]  vlan;

      f = new(next_id, s.port);
      next_id += 5;
      for (int i = 5; i >= 0; i--)
        b.push_back(s.dmac[8 * i +: 8]);
      for (int i = 5; i >= 0; i--)
        b.push_back(s.smac[8 * i +: 8]);
      for (int t = 0; t < s.tags; t++) begin
        vlan = (t == 0) ? {s.pcp, 1'b0, s.vid} : {3'(random.range(0, 7)), 1'b0, 12'(random.range(1, 4000))};
        b.push_back(t == 0 ? s.outer_tpid[15:8] : s.inner_tpid[15:8]);
        b.push_back(t == 0 ? s.outer_tpid[7:0] : s.inner_tpid[7:0]);
        b.push_back(vlan[15:8]);
        b.push_back(vlan[7:0]);
      end

      case (s.kind)
        KIND_IPV4: begin
          b.push_back(8'h08);
          b.push_back(8'h00);
          b.push_back(8'((s.version << 4) | s.ihl));
          b.push_back({s.dscp, 2'b00});
          b.push_back(8'((s.length - 18) >> 8));
          b.push_back(8'(s.length - 18));
          b.push_back(8'(f.id >> 8));
          b.push_back(8'(f.id));
          b.push_back(8'({s.more_fragments, 5'(s.fragment >> 8)}));
          b.push_back(8'(s.fragment));
          b.push_back(8'd64);
          b.push_back(s.proto);
          b.push_back(8'h00);
          b.push_back(8'h00);
          repeat (4) b.push_back(8'(random.range(0, 255)));
          repeat (4) b.push_back(8'(random.range(0, 255)));
          repeat ((s.ihl - 5) * 4) b.push_back(8'h01);
        end
        KIND_IPV6: begin
          b.push_back(8'h86);
          b.push_back(8'hDD);
          b.push_back({4'h6, s.dscp[5:2]});
          b.push_back({s.dscp[1:0], 6'h00});
          b.push_back(8'h00);
          b.push_back(8'h00);
          b.push_back(8'((s.length - 58) >> 8));
          b.push_back(8'(s.length - 58));
          b.push_back(s.proto);
          b.push_back(8'd64);
          repeat (32) b.push_back(8'(random.range(0, 255)));
        end
        default: begin
          b.push_back(s.ethertype[15:8]);
          b.push_back(s.ethertype[7:0]);
        end
      endcase
      if (s.kind != KIND_RAW && (s.proto == 6 || s.proto == 17)) begin
        b.push_back(8'h30);
        b.push_back(8'h39);
        b.push_back(s.l4_port[15:8]);
        b.push_back(s.l4_port[7:0]);
      end

      // payload, with the frame number in its last four bytes where they fit
      data_length = (s.length >= 4) ? s.length - 4 : 0;
      header = b.size();
      while (b.size() > data_length)
        void'(b.pop_back());
      while (b.size() < data_length)
        b.push_back(8'(random.range(0, 255)));
      if (header + 4 <= data_length)
        for (int i = 0; i < 4; i++)
          b[data_length - 4 + i] = 8'(f.id >> (8 * i));

      f.data = new[s.length];
      foreach (b[i])
        f.data[i] = b[i];
      if (s.length >= 4) begin
        fcs = frame_fcs(f.data, data_length);
        if (s.bad_fcs)
          fcs = fcs ^ 32'h0000_0100;
        for (int i = 0; i < 4; i++)
          f.data[data_length + i] = fcs[8 * i +: 8];
      end else begin
        for (int i = 0; i < s.length; i++)
          f.data[i] = 8'(random.range(0, 255)) & 8'hFE;
      end
      f.preamble = (s.port == 0) ? 6 : 7;
      f.gap = (s.port == 0) ? 11 : 12;
      return f;
    endfunction

    // random frame of a traffic profile
    function frame_spec_t random_spec(int port, int profile);
      frame_spec_t s;
      int          pick;
      int          target;

      pick = random.range(0, 99);
      target = random.range(0, 39);
      s = plain_spec(port, host(target), 64);
      case (random.range(0, 3))
        0: s.l4_port = 16'(5000 + random.range(0, 7));
        1: s.l4_port = 16'd80;
        default: s.l4_port = 16'(random.range(1024, 65535));
      endcase

      if (pick < 30) begin
        s.proto = 17;
      end else if (pick < 38) begin
        s.proto = 6;
      end else if (pick < 48) begin
        s.kind = KIND_RAW;
        s.ethertype = (port == 0 && random.chance(50)) ? 16'h88B5 : 16'h88B6;
      end else if (pick < 58) begin
        s.dmac = group(random.range(0, 15));
        if (random.chance(50)) begin
          s.kind = KIND_RAW;
          s.ethertype = 16'h88B5;
        end
      end else if (pick < 63) begin
        s.dmac = BROADCAST;
        s.kind = KIND_RAW;
        s.ethertype = 16'h0806;
      end else if (pick < 73) begin
        s.tags = 1;
        s.pcp = 3'(random.range(0, 7));
        s.vid = random.chance(50) ? 12'd100 : 12'(random.range(1, 4000));
      end else if (pick < 78) begin
        s.kind = KIND_IPV6;
        s.proto = random.chance(50) ? 8'd17 : 8'd6;
        s.dscp = 6'(random.range(0, 63));
      end else if (pick < 84) begin
        s.dscp = random.chance(50) ? 6'd46 : 6'd10;
      end else if (pick < 89) begin
        s.kind = KIND_RAW;
        s.ethertype = 16'h88F7;
        s.dmac = random.chance(50) ? 48'h01_1B_19_00_00_00 : host(target);
      end else if (pick < 94) begin
        s.tags = 2;
        s.outer_tpid = 16'h88A8;
        s.pcp = 3'(random.range(0, 7));
        s.vid = random.chance(50) ? 12'd200 : 12'd100;
      end else begin
        s.proto = 1;
      end

      if (profile == PROFILE_MIXED) begin
        s.length = random.chance(60) ? random.range(64, 200) : random.range(201, (port == 0) ? 600 : 300);
        if (s.kind == KIND_IPV4) begin
          s.ihl = random.chance(30) ? random.range(6, 10) : 5;
          if (random.chance(20)) begin
            s.more_fragments = random.chance(50);
            s.fragment = s.more_fragments ? 0 : random.range(1, 200);
            if (s.fragment == 0)
              s.more_fragments = 1;
            else if (random.chance(50))
              s.more_fragments = 1;
          end
          if (random.chance(4))
            s.version = 6;
        end
        if (s.kind == KIND_IPV6 && random.chance(25))
          s.proto = random.chance(50) ? 8'd58 : 8'd44;
        if (s.tags == 0 && random.chance(10)) begin
          s.tags = random.range(1, 2);
          s.outer_tpid = random.chance(50) ? 16'h8100 : 16'h88A8;
          s.inner_tpid = 16'h8100;
          s.pcp = 3'(random.range(0, 7));
          s.vid = 12'(random.range(1, 300));
        end
      end else if (profile == PROFILE_PLAIN) begin
        s.length = random.chance(70) ? 64 : random.range(65, 256);
      end else if (profile == PROFILE_LARGE) begin
        s.length = random.range(512, 1518);
      end

      // keep the key fields clear of the FCS bytes
      if (s.length < 70 && (s.kind == KIND_IPV6 || (s.kind == KIND_IPV4 && s.ihl > 5)) && s.tags > 0)
        s.tags = 0;
      if (s.length < 72 && s.kind == KIND_IPV6)
        s.length = (profile == PROFILE_MIN) ? 64 : 72;
      return s;
    endfunction
  endclass

endpackage
