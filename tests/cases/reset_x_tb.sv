// Power-up of vperm from unknown state: no control output unknown after reset
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int CHECK_CYCLES = 800;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;

  logic [8:0] scan_out;
  logic src_valid = 1'bx;
  logic src_ready;
  logic src_last = 1'bx;
  logic [511:0] src_data = 'x;
  logic idx_valid = 1'bx;
  logic idx_ready;
  logic idx_last = 1'bx;
  logic [1:0] idx_sew = 'x;
  logic idx_gen = 1'bx;
  logic [511:0] idx_data = 'x;
  logic res_valid;
  logic res_last;
  logic [511:0] res_data;
  logic cfg_req = 1'bx;
  logic cfg_ack;
  logic cfg_write = 1'bx;
  logic [5:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic [31:0] cfg_rdata;

  vperm dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_last(src_last),
    .src_data(src_data),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_last(idx_last),
    .idx_sew(idx_sew),
    .idx_gen(idx_gen),
    .idx_data(idx_data),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  // clocks
  always #0.5555 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // checks
  int errors = 0;
  int cycle = 0;
  int results = 0;
  logic clk_checking = 1'b0;
  logic cfg_checking = 1'b0;

  function automatic void fail(input string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (clk_checking) begin
      if ($isunknown({src_ready, idx_ready, res_valid, res_last})) begin
        fail($sformatf("src_ready %b idx_ready %b res_valid %b res_last %b", src_ready, idx_ready, res_valid,
                       res_last));
      end
      if (res_valid === 1'b1) begin
        results++;
        if ($isunknown(res_data)) begin
          fail("res_data unknown with res_valid");
        end
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out %b", scan_out));
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_checking && $isunknown({cfg_ack, cfg_rdata})) begin
      fail($sformatf("cfg_ack %b cfg_rdata %h", cfg_ack, cfg_rdata));
    end
  end

  // register transfer, inputs unknown while cfg_req is low
  task automatic cfg_transfer(input logic write, input logic [5:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    @(posedge cfg_clk);
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= write_data;
    cfg_req <= 1'b1;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    cfg_write <= 1'bx;
    cfg_addr <= 'x;
    cfg_wdata <= 'x;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
  endtask

  // source and index beats, inputs unknown while valid is low
  task automatic send_source(input logic last, input logic [511:0] data);
    src_valid <= 1'b1;
    src_last <= last;
    src_data <= data;
    do @(posedge clk); while (src_ready !== 1'b1);
    src_valid <= 1'b0;
    src_last <= 1'bx;
    src_data <= 'x;
  endtask

  task automatic send_index(input logic last, input logic [1:0] sew, input logic [511:0] indices);
    idx_valid <= 1'b1;
    idx_last <= last;
    idx_sew <= sew;
    idx_gen <= 1'b0;
    idx_data <= indices;
    do @(posedge clk); while (idx_ready !== 1'b1);
    idx_valid <= 1'b0;
    idx_last <= 1'bx;
    idx_sew <= 'x;
    idx_gen <= 1'bx;
    idx_data <= 'x;
  endtask

  initial begin
    logic [31:0] value;
    logic [511:0] indices;

    // power-up with everything unknown, then both resets
    #20.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    src_valid = 1'b0;
    idx_valid = 1'b0;
    cfg_req = 1'b0;

    // Outputs are known from the second edge of each clock in reset on.
    fork
      begin
        repeat (2) @(posedge clk);
        clk_checking = 1'b1;
      end
      begin
        repeat (2) @(posedge cfg_clk);
        cfg_checking = 1'b1;
      end
    join
    #20.0;
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;

    // a little traffic
    fork
      begin
        send_source(1'b0, {8{64'h0123_4567_89AB_CDEF}});
        send_source(1'b1, {8{64'hFEDC_BA98_7654_3210}});
      end
      begin
        indices = '0;
        for (int e = 0; e < 8; e++) begin
          indices[64*e +: 64] = 64'(e * 3);
        end
        send_index(1'b0, 2'd3, indices);
        send_index(1'b0, 2'd0, {64{8'h7F}});
        send_index(1'b1, 2'd2, {16{32'h10}});
      end
      begin
        cfg_transfer(1'b0, 6'h00, 32'd0, value);
        cfg_transfer(1'b1, 6'h01, 32'h3, value);
        cfg_transfer(1'b0, 6'h03, 32'd0, value);
      end
    join

    while (cycle < CHECK_CYCLES) begin
      @(posedge clk);
    end
    if (results != 3) begin
      fail($sformatf("%0d result beats, expected 3", results));
    end
    $display("%0d cycles checked, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #3000.0;
    $error("timeout");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
