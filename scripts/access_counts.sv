// Clock edges, open gates and enabled accesses of each SRAM and clock gate, bound into the 1.3 RTL

module access_count (
  input logic clock,
  input logic open_gate,
  input logic access
);

  longint unsigned edges;
  longint unsigned opened;
  longint unsigned accesses;

  initial begin
    edges = 0;
    opened = 0;
    accesses = 0;
  end

  always @(posedge clock) begin
    edges <= edges + 1;
    opened <= opened + {63'd0, open_gate};
    accesses <= accesses + {63'd0, access};
  end

  final $display("COUNT %m edges %0d open %0d access %0d", edges, opened, accesses);

endmodule

bind tag_bank access_count u_access_count (.clock(clk), .open_gate(clock_enable | scan_en), .access(enable));
bind data_bank access_count u_access_count (.clock(clk), .open_gate(clock_enable | scan_en), .access(enable));
bind clock_gate access_count u_access_count (.clock(clock), .open_gate(enable | test_enable), .access(enable));
