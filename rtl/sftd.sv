// Kazanlak-SFTD: LTE/NR frame-timing difference meter.
// Samples enter on the west edge, are scaled and forwarded east on a fixed pipeline, and are kept in a
// sliding window that the correlator bank searches for PSS. Peaks are interpolated, identified by the
// ID detector and voted on by the tracker, which reports on the east edge. APB and JTAG sit on their own clocks.
module sftd
  import sftd_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        trst_n,

  input  logic        smp_in_valid,
  input  logic [95:0] smp_in_data,
  input  logic        frame_ref,

  output logic        fwd_valid,
  output logic [63:0] fwd_data,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets and test mode
  logic core_rst;
  logic apb_rst;
  logic core_rst_p;
  logic apb_rst_c;
  logic scan_mode;

  sftd_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  sftd_reset_sync u_apb_rst_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  sftd_reset_sync u_core_rst_pclk_sync (
    .clk       (pclk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_p)
  );

  sftd_reset_sync u_apb_rst_clk_sync (
    .clk       (clk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst       (apb_rst_c)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // configuration from the register file
  logic        cfg_search_en;
  logic        cfg_track_en;
  logic [15:0] cfg_frame_len;
  logic [15:0] cfg_phase_scale;
  logic [19:0] cfg_threshold;
  logic [7:0]  cfg_vote_tol;
  logic [4:0]  cfg_vote_min;
  logic [11:0] cfg_shift;
  logic [3:0]  cfg_tdd;

  // ingest to window, correlator and tracker
  logic        fwd_scaled_valid;
  logic [63:0] fwd_scaled_data;
  logic        win_wr_en;
  logic [15:0] win_wr_index;
  logic [63:0] win_wr_data;
  logic        sweep_start;
  logic [15:0] sweep_index;
  logic [15:0] cur_index;
  logic [10:0] win_fill;
  logic        ref_seen;
  logic [19:0] ref16;
  logic        ref_pulse;
  logic        cnt_overrun_inc;
  logic        corr_busy;
  logic        peak_enable;

  sftd_ingest u_ingest (
    .clk             (clk),
    .rst             (core_rst),
    .smp_in_valid    (smp_in_valid),
    .smp_in_data     (smp_in_data),
    .frame_ref       (frame_ref),
    .cfg_shift       (cfg_shift),
    .cfg_phase_scale (cfg_phase_scale),
    .corr_busy       (corr_busy),
    .fwd_valid       (fwd_scaled_valid),
    .fwd_data        (fwd_scaled_data),
    .win_wr_en       (win_wr_en),
    .win_wr_index    (win_wr_index),
    .win_wr_data     (win_wr_data),
    .sweep_start     (sweep_start),
    .sweep_index     (sweep_index),
    .cur_index       (cur_index),
    .win_fill        (win_fill),
    .ref_seen        (ref_seen),
    .ref16           (ref16),
    .ref_pulse       (ref_pulse),
    .cnt_overrun_inc (cnt_overrun_inc)
  );

  assign peak_enable = cfg_search_en & ref_seen & (win_fill >= 11'd258);

  // forward path repeaters, placed at a third and two thirds of the width
  logic        fwd_rep0_valid;
  logic [63:0] fwd_rep0_data;
  logic        fwd_rep1_valid;
  logic [63:0] fwd_rep1_data;

  sftd_fwd_stage u_fwd_rep0 (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (fwd_scaled_valid),
    .in_data   (fwd_scaled_data),
    .out_valid (fwd_rep0_valid),
    .out_data  (fwd_rep0_data)
  );

  sftd_fwd_stage u_fwd_rep1 (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (fwd_rep0_valid),
    .in_data   (fwd_rep0_data),
    .out_valid (fwd_rep1_valid),
    .out_data  (fwd_rep1_data)
  );

  sftd_fwd_stage u_fwd_out (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (fwd_rep1_valid),
    .in_data   (fwd_rep1_data),
    .out_valid (fwd_valid),
    .out_data  (fwd_data)
  );

  // memory BIST buses
  logic                  bist_sel;
  bist_req_t             bist_req_128x64;
  bist_req_t             bist_req_64x256;
  bist_req_t             bist_req_256x34;
  bist_req_t             bist_req_256x64;
  logic [NUM_MACROS-1:0] bist_fail;

  // sample window
  logic         sweep_rd_en;
  logic [15:0]  sweep_rd_index;
  logic         fetch_rd_req;
  logic [15:0]  fetch_rd_index;
  logic         fetch_rd_gnt;
  logic [511:0] win_rd_data;
  logic         win_rd_sweep_valid;
  logic         win_rd_fetch_valid;

  sftd_window u_window (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .wr_en          (win_wr_en),
    .wr_index       (win_wr_index),
    .wr_data        (win_wr_data),
    .sweep_rd_en    (sweep_rd_en),
    .sweep_rd_index (sweep_rd_index),
    .fetch_rd_req   (fetch_rd_req),
    .fetch_rd_index (fetch_rd_index),
    .fetch_rd_gnt   (fetch_rd_gnt),
    .rd_data        (win_rd_data),
    .rd_sweep_valid (win_rd_sweep_valid),
    .rd_fetch_valid (win_rd_fetch_valid),
    .bist_sel       (bist_sel),
    .bist_req       (bist_req_128x64),
    .bist_fail      (bist_fail[7:0])
  );

  // coefficient store
  logic         coef_rd_en;
  logic [5:0]   coef_rd_addr;
  logic [255:0] coef_rd_data;
  logic         coef_load_req;
  logic [5:0]   coef_load_addr;
  logic [255:0] coef_load_data;
  logic         coef_load_done;

  sftd_coef u_coef (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .rd_en     (coef_rd_en),
    .rd_addr   (coef_rd_addr),
    .rd_data   (coef_rd_data),
    .load_req  (coef_load_req),
    .load_addr (coef_load_addr),
    .load_data (coef_load_data),
    .load_done (coef_load_done),
    .bist_sel  (bist_sel),
    .bist_req  (bist_req_64x256),
    .bist_fail (bist_fail[10])
  );

  // correlator bank
  logic        peak_valid;
  logic        peak_ready;
  logic [1:0]  peak_stream;
  logic [2:0]  peak_pss;
  logic [15:0] peak_index;
  logic [19:0] peak_m0;
  logic [19:0] peak_m1;
  logic [19:0] peak_m2;
  logic        cnt_peak_drop_inc;
  logic        cnt_peak_inc;

  sftd_corr #(
    .LANES (LANES)
  ) u_corr (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .sweep_start       (sweep_start),
    .sweep_index       (sweep_index),
    .sweep_rd_en       (sweep_rd_en),
    .sweep_rd_index    (sweep_rd_index),
    .rd_data           (win_rd_data),
    .rd_sweep_valid    (win_rd_sweep_valid),
    .coef_rd_en        (coef_rd_en),
    .coef_rd_addr      (coef_rd_addr),
    .coef_rd_data      (coef_rd_data),
    .corr_busy         (corr_busy),
    .peak_enable       (peak_enable),
    .cfg_threshold     (cfg_threshold),
    .peak_valid        (peak_valid),
    .peak_ready        (peak_ready),
    .peak_stream       (peak_stream),
    .peak_pss          (peak_pss),
    .peak_index        (peak_index),
    .peak_m0           (peak_m0),
    .peak_m1           (peak_m1),
    .peak_m2           (peak_m2),
    .cnt_peak_drop_inc (cnt_peak_drop_inc),
    .cnt_peak_inc      (cnt_peak_inc)
  );

  // interpolation and frame offset
  logic        cand_valid;
  logic        cand_ready;
  logic [33:0] cand_data;
  logic        id_valid;
  logic        id_ready;
  logic [1:0]  id_stream;
  logic        id_rat;
  logic [9:0]  id_pci;
  logic [2:0]  id_ssb;
  logic        id_hf;
  logic [1:0]  id_class;
  logic [19:0] id_p16;
  logic [8:0]  id_mag;
  logic        meas_valid;
  logic        meas_ready;
  logic [1:0]  meas_stream;
  logic        meas_rat;
  logic [9:0]  meas_pci;
  logic [2:0]  meas_ssb;
  logic [19:0] meas_offset;
  logic [8:0]  meas_quality;

  sftd_timing u_timing (
    .clk           (clk),
    .rst           (core_rst),
    .peak_valid    (peak_valid),
    .peak_ready    (peak_ready),
    .peak_stream   (peak_stream),
    .peak_pss      (peak_pss),
    .peak_index    (peak_index),
    .peak_m0       (peak_m0),
    .peak_m1       (peak_m1),
    .peak_m2       (peak_m2),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .id_valid      (id_valid),
    .id_ready      (id_ready),
    .id_stream     (id_stream),
    .id_rat        (id_rat),
    .id_pci        (id_pci),
    .id_ssb        (id_ssb),
    .id_hf         (id_hf),
    .id_class      (id_class),
    .id_p16        (id_p16),
    .id_mag        (id_mag),
    .ref16         (ref16),
    .cfg_frame_len (cfg_frame_len),
    .meas_valid    (meas_valid),
    .meas_ready    (meas_ready),
    .meas_stream   (meas_stream),
    .meas_rat      (meas_rat),
    .meas_pci      (meas_pci),
    .meas_ssb      (meas_ssb),
    .meas_offset   (meas_offset),
    .meas_quality  (meas_quality)
  );

  // candidate queue
  logic        job_valid;
  logic        job_ready;
  logic [1:0]  job_stream;
  logic [2:0]  job_pss;
  logic [19:0] job_p16;
  logic [8:0]  job_mag;
  logic [1:0]  job_class;
  logic [15:0] job_start;
  logic [15:0] job_deadline;
  logic        cand_drop_inc;
  logic        cand_full_inc;
  logic [15:0] cand_waiting;

  sftd_cand u_cand (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .cfg_tdd       (cfg_tdd),
    .cfg_frame_len (cfg_frame_len),
    .cur_index     (cur_index),
    .win_fill      (win_fill),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_stream    (job_stream),
    .job_pss       (job_pss),
    .job_p16       (job_p16),
    .job_mag       (job_mag),
    .job_class     (job_class),
    .job_start     (job_start),
    .job_deadline  (job_deadline),
    .cnt_drop_inc  (cand_drop_inc),
    .cnt_full_inc  (cand_full_inc),
    .waiting       (cand_waiting),
    .bist_sel      (bist_sel),
    .bist_req      (bist_req_256x34),
    .bist_fail     (bist_fail[11])
  );

  // ID detector
  logic iddet_drop_inc;
  logic cnt_ident_inc;

  sftd_iddet u_iddet (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_stream     (job_stream),
    .job_pss        (job_pss),
    .job_p16        (job_p16),
    .job_mag        (job_mag),
    .job_class      (job_class),
    .job_start      (job_start),
    .cur_index      (cur_index),
    .fetch_rd_req   (fetch_rd_req),
    .fetch_rd_index (fetch_rd_index),
    .fetch_rd_gnt   (fetch_rd_gnt),
    .rd_data        (win_rd_data),
    .rd_fetch_valid (win_rd_fetch_valid),
    .id_valid       (id_valid),
    .id_ready       (id_ready),
    .id_stream      (id_stream),
    .id_rat         (id_rat),
    .id_pci         (id_pci),
    .id_ssb         (id_ssb),
    .id_hf          (id_hf),
    .id_class       (id_class),
    .id_p16         (id_p16),
    .id_mag         (id_mag),
    .cnt_drop_inc   (iddet_drop_inc),
    .cnt_ident_inc  (cnt_ident_inc),
    .bist_sel       (bist_sel),
    .bist_req       (bist_req_128x64),
    .bist_fail      (bist_fail[9:8])
  );

  // tracker and reports
  logic        tbl_req;
  logic        tbl_write;
  logic [3:0]  tbl_sel;
  logic [7:0]  tbl_row;
  logic [63:0] tbl_wdata;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;
  logic        tracker_ready;
  logic        cnt_cell_full_inc;
  logic        cnt_rpt_drop_inc;

  sftd_tracker u_tracker (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .meas_valid        (meas_valid),
    .meas_ready        (meas_ready),
    .meas_stream       (meas_stream),
    .meas_rat          (meas_rat),
    .meas_pci          (meas_pci),
    .meas_ssb          (meas_ssb),
    .meas_offset       (meas_offset),
    .meas_quality      (meas_quality),
    .ref_pulse         (ref_pulse),
    .cfg_track_en      (cfg_track_en),
    .cfg_vote_tol      (cfg_vote_tol),
    .cfg_vote_min      (cfg_vote_min),
    .cfg_frame_len     (cfg_frame_len),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_sel           (tbl_sel),
    .tbl_row           (tbl_row),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata),
    .ready             (tracker_ready),
    .rpt_valid         (rpt_valid),
    .rpt_ready         (rpt_ready),
    .rpt_data          (rpt_data),
    .cnt_cell_full_inc (cnt_cell_full_inc),
    .cnt_rpt_drop_inc  (cnt_rpt_drop_inc),
    .bist_sel          (bist_sel),
    .bist_req          (bist_req_256x64),
    .bist_fail         (bist_fail[20:12])
  );

  // APB side and the core's register file
  logic         reg_req_toggle;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack_toggle;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         coef_req_toggle;
  logic [5:0]   coef_addr;
  logic [255:0] coef_data;
  logic         coef_ack_toggle;

  sftd_apb u_apb (
    .pclk            (pclk),
    .rst             (apb_rst),
    .core_rst        (core_rst_p),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .reg_req_toggle  (reg_req_toggle),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack_toggle  (reg_ack_toggle),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .coef_req_toggle (coef_req_toggle),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .coef_ack_toggle (coef_ack_toggle)
  );

  sftd_regs u_regs (
    .clk               (clk),
    .rst               (core_rst),
    .apb_rst           (apb_rst_c),
    .reg_req_toggle    (reg_req_toggle),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack_toggle    (reg_ack_toggle),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .coef_req_toggle   (coef_req_toggle),
    .coef_addr         (coef_addr),
    .coef_data         (coef_data),
    .coef_ack_toggle   (coef_ack_toggle),
    .coef_load_req     (coef_load_req),
    .coef_load_addr    (coef_load_addr),
    .coef_load_data    (coef_load_data),
    .coef_load_done    (coef_load_done),
    .cfg_search_en     (cfg_search_en),
    .cfg_track_en      (cfg_track_en),
    .cfg_frame_len     (cfg_frame_len),
    .cfg_phase_scale   (cfg_phase_scale),
    .cfg_threshold     (cfg_threshold),
    .cfg_vote_tol      (cfg_vote_tol),
    .cfg_vote_min      (cfg_vote_min),
    .cfg_shift         (cfg_shift),
    .cfg_tdd           (cfg_tdd),
    .tracker_ready     (tracker_ready),
    .ref_seen          (ref_seen),
    .win_fill          (win_fill),
    .cand_waiting      (cand_waiting),
    .corr_busy         (corr_busy),
    .cand_drop_inc     (cand_drop_inc),
    .iddet_drop_inc    (iddet_drop_inc),
    .cand_full_inc     (cand_full_inc),
    .peak_drop_inc     (cnt_peak_drop_inc),
    .cell_full_inc     (cnt_cell_full_inc),
    .rpt_drop_inc      (cnt_rpt_drop_inc),
    .overrun_inc       (cnt_overrun_inc),
    .peak_inc          (cnt_peak_inc),
    .ident_inc         (cnt_ident_inc),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_sel           (tbl_sel),
    .tbl_row           (tbl_row),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata)
  );

  // test access and memory BIST
  logic                  tap_bist_sel;
  logic                  tap_bist_start;
  logic                  bist_done;
  logic [NUM_MACROS-1:0] bist_status_fail;

  sftd_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (jtag_tms),
    .tdi              (jtag_tdi),
    .tdo              (jtag_tdo),
    .tdo_en           (jtag_tdo_en),
    .scan_mode        (scan_mode),
    .bist_sel         (tap_bist_sel),
    .bist_start       (tap_bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_status_fail)
  );

  sftd_mbist u_mbist (
    .clk             (clk),
    .rst             (core_rst),
    .tap_bist_sel    (tap_bist_sel),
    .tap_bist_start  (tap_bist_start),
    .bist_sel        (bist_sel),
    .req_128x64      (bist_req_128x64),
    .req_64x256      (bist_req_64x256),
    .req_256x34      (bist_req_256x34),
    .req_256x64      (bist_req_256x64),
    .fail            (bist_fail),
    .done            (bist_done),
    .status_fail     (bist_status_fail)
  );

endmodule
