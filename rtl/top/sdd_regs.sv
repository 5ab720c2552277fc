// Register block on reg_clk: the request/acknowledge port and the register file.
// A transfer is captured at one edge and done at the next, except a counter
// read, which raises the snapshot request and waits for the synchronized
// acknowledge. Every write to a configuration register, and the first edge
// after the register reset, flips the update toggle for the clk-side copy.
module sdd_regs
  import sdd_pkg::*;
(
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  output cfg_t        cfg,
  output logic        update_toggle,
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot [5],
  input  logic        main_rst_n
);

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_STATUS = 14'h0001;
  localparam logic [13:0] ADDR_TRANS = 14'h0004;
  localparam logic [13:0] ADDR_EMIT = 14'h0005;
  localparam logic [13:0] ADDR_THRESH = 14'h0006;
  localparam logic [13:0] ADDR_EXTR = 14'h0007;
  localparam logic [13:0] ADDR_COUNTERS = 14'h0040;

  typedef enum logic [2:0] {
    IDLE,
    EXEC,
    SNAP,
    GAP
  } state_t;

  state_t      state_q;
  logic        we_q;
  logic [13:0] word_q;
  logic [31:0] wdata_q;
  logic        reset_done_q;

  // Synchronizers from clk
  logic acknowledge_sync;
  logic main_running;

  sdd_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .async_in (snapshot_acknowledge),
    .sync_out (acknowledge_sync)
  );

  sdd_sync u_status_sync (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .async_in (main_rst_n),
    .sync_out (main_running)
  );

  // Address decode
  logic       is_counter;
  logic [2:0] counter_index;
  logic       is_config;

  assign is_counter = (word_q >= ADDR_COUNTERS) && (word_q < ADDR_COUNTERS + 14'd5);
  assign counter_index = 3'(word_q - ADDR_COUNTERS);
  assign is_config = (word_q >= ADDR_TRANS) && (word_q <= ADDR_EXTR);

  // Counter word of the snapshot
  logic [31:0] snapshot_word;

  always_comb begin
    case (counter_index)
      3'd0: snapshot_word = snapshot[0];
      3'd1: snapshot_word = snapshot[1];
      3'd2: snapshot_word = snapshot[2];
      3'd3: snapshot_word = snapshot[3];
      default: snapshot_word = snapshot[4];
    endcase
  end

  // Read data of the plain registers
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word_q)
      ADDR_ID: read_value = {16'h5DD0, 8'(NUM_TEST_PATTERNS), 8'h01};
      ADDR_STATUS: read_value = {31'd0, !main_running};
      ADDR_TRANS: read_value = {13'd0, cfg.c_init, 1'b0, cfg.t_bb, 1'b0, cfg.t_bn, 1'b0, cfg.t_nb, 1'b0, cfg.t_nn};
      ADDR_EMIT: read_value = {17'd0, cfg.c_b1, 1'b0, cfg.c_b0, 1'b0, cfg.c_n1, 1'b0, cfg.c_n0};
      ADDR_THRESH: read_value = {10'd0, cfg.dm_thr_quarter, 2'd0, cfg.dm_thr_half, 4'd0, cfg.ind_thr};
      ADDR_EXTR: read_value = {25'd0, cfg.ext_default, 2'd0, cfg.ext_shift};
      default: read_value = '0;
    endcase
  end

  // Port sequence
  logic config_write;

  assign config_write = (state_q == EXEC) && we_q && is_config;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      we_q <= 1'b0;
      word_q <= '0;
      wdata_q <= '0;
      rp_ack <= 1'b0;
      rp_rdata <= '0;
      snapshot_request <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (rp_req) begin
            we_q <= rp_we;
            word_q <= rp_addr[15:2];
            wdata_q <= rp_wdata;
            state_q <= EXEC;
          end
        end
        EXEC: begin
          if (!we_q && is_counter) begin
            if (!acknowledge_sync) begin
              snapshot_request <= 1'b1;
              state_q <= SNAP;
            end
          end else begin
            rp_ack <= 1'b1;
            rp_rdata <= we_q ? 32'd0 : read_value;
            state_q <= GAP;
          end
        end
        SNAP: begin
          if (acknowledge_sync && main_running) begin
            rp_ack <= 1'b1;
            rp_rdata <= snapshot_word;
            snapshot_request <= 1'b0;
            state_q <= GAP;
          end
        end
        default: begin
          rp_ack <= 1'b0;
          rp_rdata <= '0;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Register file and update toggle
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      cfg <= CFG_DEFAULT;
      update_toggle <= 1'b0;
      reset_done_q <= 1'b0;
    end else begin
      reset_done_q <= 1'b1;
      if (config_write || !reset_done_q) begin
        update_toggle <= !update_toggle;
      end
      if (config_write) begin
        case (word_q)
          ADDR_TRANS: begin
            cfg.t_nn <= wdata_q[2:0];
            cfg.t_nb <= wdata_q[6:4];
            cfg.t_bn <= wdata_q[10:8];
            cfg.t_bb <= wdata_q[14:12];
            cfg.c_init <= wdata_q[18:16];
          end
          ADDR_EMIT: begin
            cfg.c_n0 <= wdata_q[2:0];
            cfg.c_n1 <= wdata_q[6:4];
            cfg.c_b0 <= wdata_q[10:8];
            cfg.c_b1 <= wdata_q[14:12];
          end
          ADDR_THRESH: begin
            cfg.ind_thr <= wdata_q[3:0];
            cfg.dm_thr_half <= wdata_q[13:8];
            cfg.dm_thr_quarter <= wdata_q[21:16];
          end
          default: begin
            cfg.ext_shift <= wdata_q[1:0];
            cfg.ext_default <= wdata_q[6:4];
          end
        endcase
      end
    end
  end

endmodule
