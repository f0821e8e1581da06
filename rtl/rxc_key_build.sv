// Classification key fields from the first 32 bytes of a frame.
module rxc_key_build
  import rxc_pkg::*;
#(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic [31:0][7:0] header,       // frame bytes 0 to 31, byte i in header[i]
  input  logic [7:0]       length,       // bytes present, 255 for a frame still running
  input  logic [15:0]      l4_value,
  input  logic             l4_present,
  output key_t             key,
  output logic             outer_tag,
  output logic             l4_eligible,
  output logic [6:0]       l4_offset     // byte offset of the L4 destination port
);

  localparam logic [15:0] TPID_CTAG = 16'h8100;
  localparam logic [15:0] TPID_STAG = 16'h88A8;
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;
  localparam logic [7:0]  PROTO_TCP = 8'd6;
  localparam logic [7:0]  PROTO_UDP = 8'd17;

  logic [15:0] type_first;
  logic [15:0] type_second;
  logic [15:0] type_third;
  logic        second_tag;
  logic [15:0] ethertype;
  logic        ethertype_present;
  logic [4:0]  ip_base;
  logic [7:0]  ip_byte0;
  logic [7:0]  ip_byte1;
  logic [7:0]  ip_byte6;
  logic [7:0]  ip_byte7;
  logic [7:0]  ip_byte9;
  logic        ip_present1;
  logic        ip_present2;
  logic        ip_present7;
  logic        ip_present8;
  logic        ip_present10;
  logic        is_ipv4;
  logic        is_ipv6;
  logic        first_fragment;
  logic [7:0]  protocol;
  logic [5:0]  dscp;
  logic        tcp_or_udp;

  // TAGS AND ETHERTYPE
  assign type_first = {header[12], header[13]};
  assign type_second = {header[16], header[17]};
  assign type_third = {header[20], header[21]};

  assign outer_tag = length >= 8'd14 && (type_first == TPID_CTAG || type_first == TPID_STAG);
  assign second_tag = outer_tag && length >= 8'd18 && (type_second == TPID_CTAG || type_second == TPID_STAG);

  always_comb begin
    if (!outer_tag) begin
      ethertype = type_first;
      ethertype_present = length >= 8'd14;
      ip_base = 5'd14;
    end else if (!second_tag) begin
      ethertype = type_second;
      ethertype_present = length >= 8'd18;
      ip_base = 5'd18;
    end else begin
      ethertype = type_third;
      ethertype_present = length >= 8'd22;
      ip_base = 5'd22;
    end
  end

  // IP HEADER BYTES
  assign ip_byte0 = header[ip_base];
  assign ip_byte1 = header[ip_base + 5'd1];
  assign ip_byte6 = header[ip_base + 5'd6];
  assign ip_byte7 = header[ip_base + 5'd7];
  assign ip_byte9 = header[ip_base + 5'd9];

  assign ip_present1 = length > 8'(ip_base);
  assign ip_present2 = length > 8'(ip_base) + 8'd1;
  assign ip_present7 = length > 8'(ip_base) + 8'd6;
  assign ip_present8 = length > 8'(ip_base) + 8'd7;
  assign ip_present10 = length > 8'(ip_base) + 8'd9;

  assign is_ipv4 = ethertype_present && ethertype == TYPE_IPV4 && ip_present1 && ip_byte0[7:4] == 4'd4;
  assign is_ipv6 = ethertype_present && ethertype == TYPE_IPV6;
  assign first_fragment = ip_present8 && {ip_byte6[4:0], ip_byte7} == 13'd0;

  // PROTOCOL, DSCP AND L4 PORT
  // An IPv4 header shorter than 20 bytes is taken as having no L4 port.
  always_comb begin
    protocol = 8'd0;
    dscp = 6'd0;
    l4_offset = 7'(ip_base) + 7'd42;
    if (is_ipv4) begin
      protocol = ip_present10 ? ip_byte9 : 8'd0;
      dscp = ip_present2 ? ip_byte1[7:2] : 6'd0;
      l4_offset = 7'(ip_base) + {1'b0, ip_byte0[3:0], 2'b00} + 7'd2;
    end else if (is_ipv6) begin
      protocol = ip_present7 ? ip_byte6 : 8'd0;
      dscp = ip_present2 ? {ip_byte0[3:0], ip_byte1[7:6]} : 6'd0;
    end
  end

  assign tcp_or_udp = protocol == PROTO_TCP || protocol == PROTO_UDP;
  assign l4_eligible = tcp_or_udp && (is_ipv6 || (is_ipv4 && first_fragment && ip_byte0[3:0] >= 4'd5));

  // KEY
  assign key.dmac = length >= 8'd6 ? {header[0], header[1], header[2], header[3], header[4], header[5]} : 48'd0;
  assign key.pcp = outer_tag && length >= 8'd16 ? header[14][7:5] : 3'd0;
  assign key.vid = outer_tag && length >= 8'd16 ? {header[14][3:0], header[15]} : 12'd0;
  assign key.ethertype = ethertype_present ? ethertype : 16'd0;
  assign key.ip_proto = protocol;
  assign key.dscp = dscp;
  assign key.l4_port = l4_eligible && l4_present ? l4_value : 16'd0;
  assign key.port = PORT;

endmodule
