// Market-by-price book-delta engine for 32 instrument slots.
module lappet_mbp #(
  parameter int TICKS = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_valid,
  input  logic [95:0] ev_data,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [15:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,
  output logic        st_link_up,
  output logic        st_clear_busy,
  output logic        st_error,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,          // connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  output logic [7:0]  d2d_lane,
  output logic        d2d_fclk
);

  // RESETS
  logic rst;
  logic ctl_rst;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  reset_sync u_ctl_reset (
    .clk      (ctl_clk),
    .rst_n_in (ctl_rst_n),
    .rst      (ctl_rst)
  );

  // CONTROL PORT AND REGISTERS
  logic        core_req;
  logic        core_we;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [4:0]  cmd_slot;
  logic [31:0] cmd_base;
  logic        cmd_taken;
  logic        base_rd_valid;
  logic [4:0]  base_rd_slot;
  logic        base_rd_done;
  logic [31:0] base_rd_data;
  logic        error_flag;
  logic        cnt_event;
  logic        cnt_sent;
  logic        cnt_dropped;
  logic        cnt_spacing;
  logic        cnt_error;
  logic        cnt_leftover;
  logic        cnt_sequence_parity;

  ctl_port u_ctl_port (
    .ctl_clk    (ctl_clk),
    .ctl_rst    (ctl_rst),
    .ctl_req    (ctl_req),
    .ctl_we     (ctl_we),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .clk        (clk),
    .rst        (rst),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  reg_block u_reg_block (
    .clk                 (clk),
    .rst                 (rst),
    .req                 (core_req),
    .req_we              (core_we),
    .req_addr            (core_addr),
    .req_wdata           (core_wdata),
    .ack                 (core_ack),
    .ack_rdata           (core_rdata),
    .cmd_valid           (cmd_valid),
    .cmd_kind            (cmd_kind),
    .cmd_slot            (cmd_slot),
    .cmd_base            (cmd_base),
    .cmd_taken           (cmd_taken),
    .base_rd_valid       (base_rd_valid),
    .base_rd_slot        (base_rd_slot),
    .base_rd_done        (base_rd_done),
    .base_rd_data        (base_rd_data),
    .clear_busy          (st_clear_busy),
    .link_up             (st_link_up),
    .cnt_event           (cnt_event),
    .cnt_sent            (cnt_sent),
    .cnt_dropped         (cnt_dropped),
    .cnt_spacing         (cnt_spacing),
    .cnt_error           (cnt_error),
    .cnt_leftover        (cnt_leftover),
    .cnt_sequence_parity (cnt_sequence_parity),
    .error_flag          (error_flag)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      st_error <= 1'b0;
    end else begin
      st_error <= error_flag;
    end
  end

  // SWEEP
  logic        init_active;
  logic        clear_all;
  logic [4:0]  clear_slot;
  logic        sweep_base_request;
  logic        sweep_base_we;
  logic [4:0]  sweep_base_addr;
  logic [45:0] sweep_base_wdata;
  logic        sweep_base_grant;
  logic        clr_start;
  logic        clr_done;
  logic        zero_start;
  logic        zero_done;
  logic        record_request;
  logic        record_initial;
  logic [4:0]  record_slot;
  logic        record_done;
  logic        base_ce;
  logic        base_we;
  logic [4:0]  base_addr;
  logic [45:0] base_wdata;
  logic [45:0] base_rdata;

  sweep u_sweep (
    .clk            (clk),
    .rst            (rst),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_slot       (cmd_slot),
    .cmd_base       (cmd_base),
    .cmd_taken      (cmd_taken),
    .base_rd_valid  (base_rd_valid),
    .base_rd_slot   (base_rd_slot),
    .base_rd_done   (base_rd_done),
    .base_rd_data   (base_rd_data),
    .clear_busy     (st_clear_busy),
    .init_active    (init_active),
    .clear_all      (clear_all),
    .clear_slot     (clear_slot),
    .base_request   (sweep_base_request),
    .base_we        (sweep_base_we),
    .base_addr      (sweep_base_addr),
    .base_wdata     (sweep_base_wdata),
    .base_grant     (sweep_base_grant),
    .base_rdata     (base_rdata[32:0]),
    .clr_start      (clr_start),
    .clr_done       (clr_done),
    .zero_start     (zero_start),
    .zero_done      (zero_done),
    .record_request (record_request),
    .record_initial (record_initial),
    .record_slot    (record_slot),
    .record_done    (record_done)
  );

  // INGRESS AND BASE STORE
  logic        e0_read;
  logic [4:0]  e0_slot;
  logic        e0_side;
  logic [8:0]  e2_tick;
  logic        e5_access;
  logic [4:0]  e5_slot;
  logic        e5_side;
  logic [8:0]  e5_tick;
  logic [26:0] e5_quantity_delta;
  logic [12:0] e5_count_delta;
  logic        e6_valid;
  logic        e7_valid;
  logic [4:0]  e7_slot;
  logic        e8_valid;
  logic [3:0]  e8_early_cause;
  logic [4:0]  e8_slot;
  logic        e8_side;
  logic [31:0] e8_price;
  logic [11:0] e8_stream;
  logic [8:0]  e8_tick;

  ingress #(
    .TICKS (TICKS)
  ) u_ingress (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .ev_valid           (ev_valid),
    .ev_data            (ev_data),
    .init_active        (init_active),
    .clear_busy         (st_clear_busy),
    .clear_all          (clear_all),
    .clear_slot         (clear_slot),
    .base_ce            (base_ce),
    .base_we            (base_we),
    .base_addr          (base_addr),
    .base_wdata         (base_wdata),
    .base_rdata         (base_rdata),
    .sweep_base_request (sweep_base_request),
    .sweep_base_we      (sweep_base_we),
    .sweep_base_addr    (sweep_base_addr),
    .sweep_base_wdata   (sweep_base_wdata),
    .sweep_base_grant   (sweep_base_grant),
    .e0_read            (e0_read),
    .e0_slot            (e0_slot),
    .e0_side            (e0_side),
    .e2_tick            (e2_tick),
    .e5_access          (e5_access),
    .e5_slot            (e5_slot),
    .e5_side            (e5_side),
    .e5_tick            (e5_tick),
    .e5_quantity_delta  (e5_quantity_delta),
    .e5_count_delta     (e5_count_delta),
    .e6_valid           (e6_valid),
    .e7_valid           (e7_valid),
    .e7_slot            (e7_slot),
    .e8_valid           (e8_valid),
    .e8_cause           (e8_early_cause),
    .e8_slot            (e8_slot),
    .e8_side            (e8_side),
    .e8_price           (e8_price),
    .e8_stream          (e8_stream),
    .e8_tick            (e8_tick),
    .cnt_event          (cnt_event),
    .cnt_spacing        (cnt_spacing)
  );

  small_ram u_base_store (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (base_ce),
    .we      (base_we),
    .addr    (base_addr),
    .wdata   (base_wdata),
    .rdata   (base_rdata)
  );

  // RANK UNIT
  logic       e8_change;
  logic       e8_set;
  logic [3:0] e6_depth;
  logic       e6_top10;
  logic       e6_has10;
  logic       e6_has11;
  logic [8:0] e6_tick10;
  logic [8:0] e6_tick11;

  rank_unit #(
    .TICKS (TICKS)
  ) u_rank_unit (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .e0_read   (e0_read),
    .e0_slot   (e0_slot),
    .e0_side   (e0_side),
    .e2_tick   (e2_tick),
    .e8_change (e8_change),
    .e8_set    (e8_set),
    .clr_start (clr_start),
    .clr_all   (clear_all),
    .clr_slot  (clear_slot),
    .clr_done  (clr_done),
    .e6_depth  (e6_depth),
    .e6_top10  (e6_top10),
    .e6_has10  (e6_has10),
    .e6_has11  (e6_has11),
    .e6_tick10 (e6_tick10),
    .e6_tick11 (e6_tick11)
  );

  // LEVEL STORE
  logic [15:0]       bank_ce;
  logic [15:0]       bank_we;
  logic [15:0][10:0] bank_addr;
  logic [15:0][38:0] bank_wdata;
  logic [15:0][38:0] bank_rdata;
  logic              e8_applied;
  logic              e8_insert;
  logic              e8_removal;
  logic [3:0]        e8_late_cause;
  logic [25:0]       e8_quantity;
  logic [11:0]       e8_count;
  logic [38:0]       e8_moved_word;

  level_store u_level_store (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .e5_access         (e5_access),
    .e5_slot           (e5_slot),
    .e5_side           (e5_side),
    .e5_tick           (e5_tick),
    .e5_quantity_delta (e5_quantity_delta),
    .e5_count_delta    (e5_count_delta),
    .e6_top10          (e6_top10),
    .e6_has11          (e6_has11),
    .e6_tick11         (e6_tick11),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata),
    .bank_rdata        (bank_rdata),
    .e8_change         (e8_change),
    .e8_set            (e8_set),
    .e8_applied        (e8_applied),
    .e8_insert         (e8_insert),
    .e8_removal        (e8_removal),
    .e8_cause          (e8_late_cause),
    .e8_quantity       (e8_quantity),
    .e8_count          (e8_count),
    .e8_moved_word     (e8_moved_word),
    .cnt_leftover      (cnt_leftover),
    .zero_start        (zero_start),
    .zero_all          (clear_all),
    .zero_slot         (clear_slot),
    .zero_done         (zero_done)
  );

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    level_ram u_level_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (bank_wdata[bank]),
      .rdata   (bank_rdata[bank])
    );
  end

  // DELTA GENERATOR AND SEQUENCE STORE
  logic         sequence_ce;
  logic         sequence_we;
  logic [4:0]   sequence_addr;
  logic [45:0]  sequence_wdata;
  logic [45:0]  sequence_rdata;
  logic         e10_first_valid;
  logic         e10_second_valid;
  logic [127:0] e10_first;
  logic [127:0] e10_second;

  delta_gen u_delta_gen (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .e6_valid            (e6_valid),
    .e6_depth            (e6_depth),
    .e6_top10            (e6_top10),
    .e6_has10            (e6_has10),
    .e6_has11            (e6_has11),
    .e6_tick10           (e6_tick10),
    .e6_tick11           (e6_tick11),
    .e7_valid            (e7_valid),
    .e7_slot             (e7_slot),
    .e8_valid            (e8_valid),
    .e8_early_cause      (e8_early_cause),
    .e8_slot             (e8_slot),
    .e8_side             (e8_side),
    .e8_price            (e8_price),
    .e8_stream           (e8_stream),
    .e8_tick             (e8_tick),
    .e8_applied          (e8_applied),
    .e8_insert           (e8_insert),
    .e8_removal          (e8_removal),
    .e8_late_cause       (e8_late_cause),
    .e8_quantity         (e8_quantity),
    .e8_count            (e8_count),
    .e8_moved_word       (e8_moved_word),
    .sequence_ce         (sequence_ce),
    .sequence_we         (sequence_we),
    .sequence_addr       (sequence_addr),
    .sequence_wdata      (sequence_wdata),
    .sequence_rdata      (sequence_rdata),
    .clear_request       (record_request),
    .clear_initial       (record_initial),
    .clear_record_slot   (record_slot),
    .clear_record_done   (record_done),
    .e10_first_valid     (e10_first_valid),
    .e10_second_valid    (e10_second_valid),
    .e10_first           (e10_first),
    .e10_second          (e10_second),
    .cnt_error           (cnt_error),
    .cnt_sequence_parity (cnt_sequence_parity)
  );

  small_ram u_sequence_store (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sequence_ce),
    .we      (sequence_we),
    .addr    (sequence_addr),
    .wdata   (sequence_wdata),
    .rdata   (sequence_rdata)
  );

  // OUTPUT STAGE AND PHY
  logic [127:0] tx_data;
  logic         tx_valid;
  logic         link_up;

  phy_tx u_phy_tx (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .e10_first_valid  (e10_first_valid),
    .e10_second_valid (e10_second_valid),
    .e10_first        (e10_first),
    .e10_second       (e10_second),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .link_up          (link_up),
    .st_link_up       (st_link_up),
    .cnt_sent         (cnt_sent),
    .cnt_dropped      (cnt_dropped)
  );

  d2d_tx_phy u_phy (
    .clk      (clk),
    .tx_data  (tx_data),
    .tx_valid (tx_valid),
    .link_up  (link_up),
    .lane     (d2d_lane),
    .fclk     (d2d_fclk)
  );

  // Chains are stitched by scan insertion
  assign scan_out = 16'd0;

endmodule
