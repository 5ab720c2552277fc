// Four-state reset check of sdd_top, in which no control output may be unknown once reset has acted
`timescale 1ns / 1ps

module sdd_xcheck_tb;

  import sdd_pkg::*;

  localparam real CLK_PERIOD_NS = 0.740;
  localparam real REG_PERIOD_NS = 4.0;

  // Minimum reset lengths of the interface specification
  localparam int MAIN_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  // Outputs are checked from the edge after the synchronizer and one clearing edge
  localparam int CHECK_FROM_EDGE = 4;

  localparam int RUN_CYCLES = 800;
  localparam int ACK_TIMEOUT_CYCLES = 16;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_TRANS = 16'h0010;
  localparam logic [15:0] ADDR_EXTR = 16'h001C;
  localparam logic [15:0] ADDR_CW_COUNT = 16'h0100;
  localparam logic [15:0] ADDR_STAGED_COUNT = 16'h0110;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [BEAT_BITS-1:0] smp_data = '0;
  logic pay_valid;
  logic [2*PAYLOAD_BITS-1:0] pay_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rp_req = 1'b0;
  logic rp_we = 1'b0;
  logic [15:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  sdd_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .pay_valid (pay_valid),
    .pay_data  (pay_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rp_req    (rp_req),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int errors = 0;
  int cycle = 0;
  int reg_cycle = 0;
  int main_checks = 0;
  int reg_checks = 0;
  int pairs = 0;
  int acks = 0;
  int beats = 0;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic report(string port, string value);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s is unknown (%s)", $realtime, port, value);
    end
  endtask

  // Clocks, with reg_clk off the clk grid so that their edges never coincide
  initial begin
    #(CLK_PERIOD_NS / 2.0);
    forever begin
      clk = ~clk;
      #(CLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(0.1337);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  // Control outputs, sampled between edges
  always @(negedge clk) begin
    if (cycle >= CHECK_FROM_EDGE) begin
      main_checks++;
      if ($isunknown(pay_valid)) begin
        report("pay_valid", $sformatf("%b", pay_valid));
      end
      if (pay_valid === 1'b1) begin
        pairs++;
        if ($isunknown(pay_data)) begin
          report("pay_data while pay_valid is 1", $sformatf("%h", pay_data));
        end
      end
      if ($isunknown(scan_out)) begin
        report("scan_out", $sformatf("%b", scan_out));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_cycle >= CHECK_FROM_EDGE) begin
      reg_checks++;
      if ($isunknown(rp_ack)) begin
        report("rp_ack", $sformatf("%b", rp_ack));
      end
      if ($isunknown(rp_rdata)) begin
        report("rp_rdata", $sformatf("%h", rp_rdata));
      end
    end
  end

  // Beats at the lane's pattern, seven valid and one idle
  initial begin
    wait (rst_n === 1'b1);
    forever begin
      @(negedge clk);
      if (cycle % 8 == 7) begin
        smp_valid = 1'b0;
      end else begin
        smp_valid = 1'b1;
        for (int i = 0; i < BEAT_BITS / 32; i++) begin
          smp_data[32*i +: 32] = random_word();
        end
        beats++;
      end
    end
  end

  // Register host
  task automatic transfer(logic write, logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    rp_req = 1'b1;
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited < ACK_TIMEOUT_CYCLES);
    if (rp_ack === 1'b1) begin
      acks++;
    end
    @(negedge reg_clk);
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
  endtask

  initial begin
    wait (reg_rst_n === 1'b1);
    repeat (2) @(negedge reg_clk);
    forever begin
      transfer(1'b0, ADDR_ID, '0);
      transfer(1'b0, ADDR_STATUS, '0);
      transfer(1'b0, ADDR_CW_COUNT, '0);
      transfer(1'b1, ADDR_EXTR, 32'h0000_0061);
      transfer(1'b0, ADDR_TRANS, '0);
      transfer(1'b0, ADDR_STAGED_COUNT, '0);
      transfer(1'b0, ADDR_UNMAPPED, '0);
    end
  end

  // Both resets at their minimum length, then traffic
  initial begin
    fork
      begin
        repeat (MAIN_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("checked %0d clk and %0d reg_clk cycles: %0d beats, %0d pairs, %0d acknowledges",
             main_checks, reg_checks, beats, pairs, acks);
    if (pairs == 0 || acks == 0) begin
      errors++;
      $display("ERROR no pair or no acknowledge came out, so the outputs were not exercised");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
