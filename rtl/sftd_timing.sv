// Peak interpolation (path A) and frame offset of identified cells (path B)
module sftd_timing (
  input  logic        clk,
  input  logic        rst,

  input  logic        peak_valid,
  output logic        peak_ready,
  input  logic [1:0]  peak_stream,
  input  logic [2:0]  peak_pss,
  input  logic [15:0] peak_index,
  input  logic [19:0] peak_m0,
  input  logic [19:0] peak_m1,
  input  logic [19:0] peak_m2,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [33:0] cand_data,

  input  logic        id_valid,
  output logic        id_ready,
  input  logic [1:0]  id_stream,
  input  logic        id_rat,
  input  logic [9:0]  id_pci,
  input  logic [2:0]  id_ssb,
  input  logic        id_hf,
  input  logic [1:0]  id_class,
  input  logic [19:0] id_p16,
  input  logic [8:0]  id_mag,

  input  logic [19:0] ref16,
  input  logic [15:0] cfg_frame_len,

  output logic        meas_valid,
  input  logic        meas_ready,
  output logic [1:0]  meas_stream,
  output logic        meas_rat,
  output logic [9:0]  meas_pci,
  output logic [2:0]  meas_ssb,
  output logic [19:0] meas_offset,
  output logic [8:0]  meas_quality
);

  // path A
  sftd_interp_div u_interp (
    .clk         (clk),
    .rst         (rst),
    .peak_valid  (peak_valid),
    .peak_ready  (peak_ready),
    .peak_stream (peak_stream),
    .peak_pss    (peak_pss),
    .peak_index  (peak_index),
    .peak_m0     (peak_m0),
    .peak_m1     (peak_m1),
    .peak_m2     (peak_m2),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_data   (cand_data)
  );

  // path B
  sftd_frame_offset u_offset (
    .clk           (clk),
    .rst           (rst),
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

endmodule
