module ahb_bench_slave (
  input             clk,
  input             hsel,
  input      [15:0] haddr,
  input      [1:0]  htrans,
  input             hwrite,
  input             hready,
  output reg        hreadyout,
  output reg [31:0] hrdata,
  output            hresp
);

  // Wait states come from haddr[5:4], and a read returns a word made from
  // its own address, so the master can check the answer without a memory.
  reg        busy;
  reg [1:0]  waits_left;
  reg [15:0] data_addr;

  assign hresp = 1'b0;

  initial begin
    busy = 0;
    waits_left = 0;
    data_addr = 0;
    hreadyout = 1;
    hrdata = 0;
  end

  always @(posedge clk) begin
    if (hready && hsel && htrans[1]) begin
      busy <= 1;
      data_addr <= haddr;
      waits_left <= haddr[5:4];
      hreadyout <= (haddr[5:4] == 2'd0);
      hrdata <= (haddr[5:4] == 2'd0) ? {16'hB0B0, haddr} : 32'd0;
    end else if (busy && !hreadyout) begin
      waits_left <= waits_left - 2'd1;
      if (waits_left == 2'd1) begin
        hreadyout <= 1;
        hrdata <= {16'hB0B0, data_addr};
      end
    end else begin
      busy <= 0;
      hreadyout <= 1;
    end
  end

endmodule
