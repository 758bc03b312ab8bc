// Pins, clocks, APB master and case playback of the sftd testbenches, included inside the bench module,
// which defines fail() and finish().

  // clocks
  real  clk_period_ns = 0.7407;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // With the layout's delays a clk edge reaches the registers some time after the pin (their mean arrival in
  // +clock_arrival_ns), and the core's port budgets count from there, so its ports are driven and sampled
  // against that arrival.
  real clock_arrival_ns = 0.0;

  initial void'($value$plusargs("clock_arrival_ns=%f", clock_arrival_ns));

  // time from a rising clk edge at the pin to offset_ns after the registers' edge, within one period
  function automatic real after_arrival(real offset_ns);
    real time_ns = clock_arrival_ns + offset_ns;
    return time_ns - clk_period_ns * $floor(time_ns / clk_period_ns);
  endfunction

  // The odd offset keeps pclk edges away from clk edges, so every crossing has one order.
  initial begin
    #3.105ns;
    forever #5ns pclk = ~pclk;
  end

  // pins
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        smp_in_valid = 1'b0;
  logic [95:0] smp_in_data = '0;
  logic        frame_ref = 1'b0;
  logic        fwd_valid;
  logic [63:0] fwd_data;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        jtag_tdo;
  logic        jtag_tdo_en;
  logic [15:0] scan_out;

  sftd dut (
    .clk          (clk),
    .pclk         (pclk),
    .tck          (1'b0),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .trst_n       (trst_n),
    .smp_in_valid (smp_in_valid),
    .smp_in_data  (smp_in_data),
    .frame_ref    (frame_ref),
    .fwd_valid    (fwd_valid),
    .fwd_data     (fwd_data),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (1'b1),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .jtag_tms     (1'b1),
    .jtag_tdi     (1'b0),
    .jtag_tdo     (jtag_tdo),
    .jtag_tdo_en  (jtag_tdo_en),
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  // registers
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] COEF_DATA = 12'h080;
  localparam logic [11:0] COEF_LOAD = 12'h0A0;
  localparam logic [11:0] TABLE_SEL = 12'h100;
  localparam logic [11:0] TABLE_DATA_LO = 12'h104;
  localparam logic [11:0] TABLE_DATA_HI = 12'h108;
  localparam logic [11:0] TABLE_CMD = 12'h10C;
  localparam int          CELL_TABLE = 8;

  localparam int MAX_INSTANTS = 8192;
  localparam int MAX_SETUP = 1024;
  localparam int MAX_PULSES = 64;
  localparam int MAX_EXPECT = 64;

  // case files
  logic [43:0]  setup_mem [MAX_SETUP];
  logic [95:0]  stim_mem [MAX_INSTANTS];
  logic [15:0]  gap_mem [MAX_INSTANTS];
  logic [127:0] expect_mem [MAX_EXPECT];
  longint       strobe_cycle [MAX_INSTANTS];
  int           setup_count = 0;
  int           instant_count = 0;
  int           expect_count = 0;
  longint       case_cycles = 0;

  task automatic require_file(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", path));
      finish();
    end
    $fclose(fd);
  endtask

  // setup writes, samples and strobe gaps
  task automatic load_stimulus(string dir);
    string files [3] = '{"setup.hex", "stim.hex", "gaps.hex"};
    foreach (files[f]) require_file({dir, "/", files[f]});
    for (int i = 0; i < MAX_SETUP; i++) setup_mem[i] = '1;
    for (int i = 0; i < MAX_INSTANTS; i++) gap_mem[i] = '0;
    $readmemh({dir, "/setup.hex"}, setup_mem);
    $readmemh({dir, "/stim.hex"}, stim_mem);
    $readmemh({dir, "/gaps.hex"}, gap_mem);
    while (setup_count < MAX_SETUP && setup_mem[setup_count] !== '1) setup_count++;
    while (instant_count < MAX_INSTANTS && gap_mem[instant_count] !== '0) begin
      strobe_cycle[instant_count] = case_cycles;
      case_cycles += longint'(gap_mem[instant_count]);
      instant_count++;
    end
    if (setup_count == 0 || instant_count == 0) begin
      fail($sformatf("case %s could not be read", dir));
      finish();
    end
  endtask

  // expected reports, each a mask and a word
  task automatic load_expect(string path);
    require_file(path);
    for (int i = 0; i < MAX_EXPECT; i++) expect_mem[i] = '1;
    $readmemh(path, expect_mem);
    while (expect_count < MAX_EXPECT && expect_mem[expect_count] !== '1) expect_count++;
  endtask

  // frame_ref pulses, as the first high cycle counted from the first strobe and a width
  longint pulse_start [MAX_PULSES];
  int     pulse_width [MAX_PULSES];
  int     pulse_count = 0;

  function automatic void add_pulse(int instant, int phase, int width);
    longint start;
    if (pulse_count == MAX_PULSES || instant >= instant_count || width < 1) begin
      fail($sformatf("pulse at instant %0d, phase %0d, width %0d can't be played", instant, phase, width));
      return;
    end
    start = strobe_cycle[instant] + longint'(phase);
    if (pulse_count > 0 && start <= pulse_start[pulse_count - 1] + longint'(pulse_width[pulse_count - 1])) begin
      fail($sformatf("pulse at instant %0d, phase %0d does not follow the previous one after a low cycle",
                     instant, phase));
      return;
    end
    pulse_start[pulse_count] = start;
    pulse_width[pulse_count] = width;
    pulse_count++;
  endfunction

  // APB master, driving a little after a rising pclk edge
  task automatic ptick();
    @(posedge pclk);
    #1ns;
  endtask

  // The slave's outputs are read 9 ns after a rising pclk edge, where the 4.5 ns output budget has them
  // settled with the layout's delays as well.
  task automatic psample();
    @(negedge pclk);
    #4ns;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits = 0;
    apb_sel <= 1'b1;
    apb_write <= write;
    apb_addr <= addr;
    apb_wdata <= wdata;
    ptick();
    apb_enable <= 1'b1;
    forever begin
      psample();
      if (apb_ready) break;
      waits++;
      if (waits == 20000) begin
        fail($sformatf("APB access to 0x%03h never ended", addr));
        finish();
      end
    end
    rdata = apb_rdata;
    error = apb_slverr;
    ptick();
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic apb_write_ok(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, addr, data, rdata, error);
    if (error) fail($sformatf("write of %h to 0x%03h ended with apb_slverr", data, addr));
  endtask

  task automatic apb_read_ok(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_access(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("read of 0x%03h ended with apb_slverr", addr));
  endtask

  // Reads that end with apb_slverr are repeated, since the core answers so until its reset has ended.
  task automatic wait_tracker_ready();
    logic [31:0] status;
    bit          error;
    for (int n = 0; n < 200; n++) begin
      apb_access(1'b0, STATUS, '0, status, error);
      if (!error && status[0]) return;
    end
    fail("STATUS.ready never came");
    finish();
  endtask

  // one 64-bit tracker word through TABLE_DATA, with CTRL.track_en at 0
  task automatic read_table(input int macro, input int row, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    apb_write_ok(TABLE_SEL, 32'((macro << 8) | row));
    apb_write_ok(TABLE_CMD, 32'h0);
    apb_read_ok(TABLE_DATA_LO, low);
    apb_read_ok(TABLE_DATA_HI, high);
    word = {high, low};
  endtask

  function automatic bit is_coefficient_write(logic [11:0] addr);
    return addr >= COEF_DATA && addr <= COEF_LOAD;
  endfunction

  // The coefficient memory keeps its words through a core reset, so a replay writes only the registers.
  task automatic run_setup(bit with_coefficients);
    for (int i = 0; i < setup_count; i++) begin
      if (with_coefficients || !is_coefficient_write(setup_mem[i][43:32])) begin
        apb_write_ok(setup_mem[i][43:32], setup_mem[i][31:0]);
      end
    end
  endtask

  // samples and frame references, driven a little after the registers' clk edge
  bit halt = 1'b0;
  bit playing = 1'b0;

  task automatic tick();
    @(posedge clk);
    #(after_arrival(0.05) * 1ns);
  endtask

  task automatic play_case();
    longint cycle = 0;
    int     next_pulse = 0;
    playing = 1'b1;
    tick();
    for (int i = 0; i < instant_count && !halt; i++) begin
      for (int c = 0; c < int'(gap_mem[i]) && !halt; c++) begin
        smp_in_valid <= (c == 0);
        if (c == 0) smp_in_data <= stim_mem[i];
        if (next_pulse < pulse_count && cycle == pulse_start[next_pulse] + longint'(pulse_width[next_pulse])) begin
          next_pulse++;
        end
        frame_ref <= next_pulse < pulse_count && cycle >= pulse_start[next_pulse];
        cycle++;
        tick();
      end
    end
    smp_in_valid <= 1'b0;
    frame_ref <= 1'b0;
    playing = 1'b0;
  endtask

  task automatic stop_playing();
    halt = 1'b1;
    wait (!playing);
    halt = 1'b0;
  endtask
