// Spectrum engine top level.
module spe (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        trace_valid,
  output logic [47:0] trace_data,
  input  logic        trace_ready,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,          // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_request;
  logic cfg_reset;
  logic closing;
  logic core_reset;

  // CONFIGURATION
  logic        engine_enable;
  logic [5:0]  res_size;
  logic [8:0]  res_overlap;
  logic [5:0]  res_bins;
  logic [5:0]  res_detector;
  logic [2:0]  res_enable;
  logic [35:0] res_phase;

  // ENGINE CONTROL
  logic        running;
  logic        start;
  logic        busy;
  logic [2:0]  overflow_event;
  logic        overrun_event;
  logic [5:0]  run_size;
  logic [8:0]  run_overlap;
  logic [2:0]  run_enable;
  logic [35:0] run_phase;

  // SAMPLES AND FRAMES
  logic [2:0]  sample_valid;
  logic [95:0] sample_data;
  logic [2:0]  frame_due;
  logic [26:0] frame_base;
  logic [2:0]  sample_accepted;
  logic [56:0] boundary_cycles;

  // HALVES
  logic [1:0]  load_start;
  logic [1:0]  half_busy;
  logic [3:0]  half_size;
  logic [3:0]  half_bins;
  logic [3:0]  half_detector;
  logic [3:0]  half_resolution;
  logic [17:0] half_base;
  logic [1:0]  half_release;
  logic [1:0]  half_transforming;
  logic [1:0]  half_transformed;
  logic [9:0]  transform_left;
  logic [1:0]  half_unloading;
  logic [7:0]  unload_left;

  // LOADER
  logic [2:0]  read_a_en;
  logic [8:0]  read_a_addr;
  logic [2:0]  read_b_en;
  logic [8:0]  read_b_addr;
  logic        load_busy;
  logic        slot_valid;
  logic        slot_half;
  logic [7:0]  slot_pair;
  logic [1:0]  slot_size;
  logic        slot_last;
  logic [7:0]  slot_twiddle;
  logic [31:0] load_x0;
  logic [31:0] load_x1;

  // OVERLAP RAMS
  logic [2:0]  overlap_a_en;
  logic [2:0]  overlap_a_we;
  logic [26:0] overlap_a_addr;
  logic [95:0] overlap_a_wdata;
  logic [95:0] overlap_a_rdata;
  logic [2:0]  overlap_b_en;
  logic [26:0] overlap_b_addr;
  logic [95:0] overlap_b_rdata;

  // WINDOW RAM
  logic        window_a_en;
  logic        window_a_we;
  logic [8:0]  window_a_addr;
  logic [31:0] window_a_wdata;
  logic [31:0] window_a_rdata;
  logic        window_b_en;
  logic [8:0]  window_b_addr;
  logic [31:0] window_b_rdata;

  // BANK RAMS
  logic [3:0]   bank_a_en;
  logic [3:0]   bank_a_we;
  logic [31:0]  bank_a_addr;
  logic [127:0] bank_a_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] bank_a_rdata;           // port A only writes
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   bank_b_en;
  logic [31:0]  bank_b_addr;
  logic [127:0] bank_b_rdata;

  // TWIDDLE RAMS
  logic        twiddle0_a_en;
  logic        twiddle0_a_we;
  logic [7:0]  twiddle0_a_addr;
  logic [31:0] twiddle0_a_wdata;
  logic [31:0] twiddle0_a_rdata;
  logic        twiddle0_b_en;
  logic [7:0]  twiddle0_b_addr;
  logic [31:0] twiddle0_b_rdata;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_data;
  logic        twiddle1_a_en;
  logic        twiddle1_a_we;
  logic [7:0]  twiddle1_a_addr;
  logic [31:0] twiddle1_a_wdata;
  logic [31:0] twiddle1_a_rdata;
  logic        twiddle1_b_en;
  logic [7:0]  twiddle1_b_addr;
  logic [31:0] twiddle1_b_rdata;

  // DETECTOR
  logic         group_valid;
  logic [127:0] group_bins;
  logic         group_last;
  logic [6:0]   group_index;
  logic [1:0]   group_resolution;
  logic [4:0]   group_exponent;
  logic [1:0]   group_bins_code;
  logic [1:0]   group_detector;
  logic [3:0]   free_groups;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         detector_idle;          // BUSY follows the halves alone
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  spe_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_out(core_reset_request)
  );

  spe_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .reset_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .reset_out(cfg_reset)
  );

  // REGISTERS AND TABLES
  spe_axi_regs u_axi_regs (
    .cfg_clk(cfg_clk),
    .cfg_reset(cfg_reset),
    .clk(clk),
    .core_reset_request(core_reset_request),
    .scan_en(scan_en),
    .closing(closing),
    .core_reset(core_reset),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .engine_enable(engine_enable),
    .res_size(res_size),
    .res_overlap(res_overlap),
    .res_bins(res_bins),
    .res_detector(res_detector),
    .res_enable(res_enable),
    .res_phase(res_phase),
    .running(running),
    .busy(busy),
    .overflow_event(overflow_event),
    .overrun_event(overrun_event),
    .window_a_en(window_a_en),
    .window_a_we(window_a_we),
    .window_a_addr(window_a_addr),
    .window_a_wdata(window_a_wdata),
    .window_a_rdata(window_a_rdata),
    .window_b_en(window_b_en),
    .window_b_addr(window_b_addr),
    .twiddle0_a_en(twiddle0_a_en),
    .twiddle0_a_we(twiddle0_a_we),
    .twiddle0_a_addr(twiddle0_a_addr),
    .twiddle0_a_wdata(twiddle0_a_wdata),
    .twiddle0_a_rdata(twiddle0_a_rdata),
    .twiddle1_a_we(table_write),
    .twiddle1_a_addr(table_address),
    .twiddle1_a_wdata(table_data)
  );

  // DECIMATOR
  spe_decimator u_decimator (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .running(running),
    .closing(closing),
    .in_valid(in_valid),
    .in_data(in_data),
    .overrun(overrun_event),
    .sample_valid(sample_valid),
    .sample_data(sample_data)
  );

  // OVERLAP BUFFERS
  spe_overlap_buffer #(
    .RESOLUTION(0)
  ) u_buffer0 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .running(running),
    .start(start),
    .run_size(run_size[1:0]),
    .run_overlap(run_overlap[2:0]),
    .run_phase(run_phase[11:0]),
    .run_enable(run_enable[0]),
    .sample_valid(sample_valid[0]),
    .sample_data(sample_data[31:0]),
    .read_a_en(read_a_en[0]),
    .read_a_addr(read_a_addr),
    .read_b_en(read_b_en[0]),
    .read_b_addr(read_b_addr),
    .ram_a_en(overlap_a_en[0]),
    .ram_a_we(overlap_a_we[0]),
    .ram_a_addr(overlap_a_addr[8:0]),
    .ram_a_wdata(overlap_a_wdata[31:0]),
    .ram_b_en(overlap_b_en[0]),
    .ram_b_addr(overlap_b_addr[8:0]),
    .frame_due(frame_due[0]),
    .frame_base(frame_base[8:0]),
    .sample_accepted(sample_accepted[0]),
    .boundary_cycles(boundary_cycles[18:0])
  );

  spe_overlap_buffer #(
    .RESOLUTION(1)
  ) u_buffer1 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .running(running),
    .start(start),
    .run_size(run_size[3:2]),
    .run_overlap(run_overlap[5:3]),
    .run_phase(run_phase[23:12]),
    .run_enable(run_enable[1]),
    .sample_valid(sample_valid[1]),
    .sample_data(sample_data[63:32]),
    .read_a_en(read_a_en[1]),
    .read_a_addr(read_a_addr),
    .read_b_en(read_b_en[1]),
    .read_b_addr(read_b_addr),
    .ram_a_en(overlap_a_en[1]),
    .ram_a_we(overlap_a_we[1]),
    .ram_a_addr(overlap_a_addr[17:9]),
    .ram_a_wdata(overlap_a_wdata[63:32]),
    .ram_b_en(overlap_b_en[1]),
    .ram_b_addr(overlap_b_addr[17:9]),
    .frame_due(frame_due[1]),
    .frame_base(frame_base[17:9]),
    .sample_accepted(sample_accepted[1]),
    .boundary_cycles(boundary_cycles[37:19])
  );

  spe_overlap_buffer #(
    .RESOLUTION(2)
  ) u_buffer2 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .running(running),
    .start(start),
    .run_size(run_size[5:4]),
    .run_overlap(run_overlap[8:6]),
    .run_phase(run_phase[35:24]),
    .run_enable(run_enable[2]),
    .sample_valid(sample_valid[2]),
    .sample_data(sample_data[95:64]),
    .read_a_en(read_a_en[2]),
    .read_a_addr(read_a_addr),
    .read_b_en(read_b_en[2]),
    .read_b_addr(read_b_addr),
    .ram_a_en(overlap_a_en[2]),
    .ram_a_we(overlap_a_we[2]),
    .ram_a_addr(overlap_a_addr[26:18]),
    .ram_a_wdata(overlap_a_wdata[95:64]),
    .ram_b_en(overlap_b_en[2]),
    .ram_b_addr(overlap_b_addr[26:18]),
    .frame_due(frame_due[2]),
    .frame_base(frame_base[26:18]),
    .sample_accepted(sample_accepted[2]),
    .boundary_cycles(boundary_cycles[56:38])
  );

  // SCHEDULER
  spe_scheduler u_scheduler (
    .clk(clk),
    .reset(core_reset),
    .closing(closing),
    .engine_enable(engine_enable),
    .load_busy(load_busy),
    .res_size(res_size),
    .res_overlap(res_overlap),
    .res_bins(res_bins),
    .res_detector(res_detector),
    .res_enable(res_enable),
    .res_phase(res_phase),
    .running(running),
    .start(start),
    .run_size(run_size),
    .run_overlap(run_overlap),
    .run_enable(run_enable),
    .run_phase(run_phase),
    .frame_due(frame_due),
    .frame_base(frame_base),
    .sample_accepted(sample_accepted),
    .boundary_cycles(boundary_cycles),
    .half_release(half_release),
    .half_transforming(half_transforming),
    .half_transformed(half_transformed),
    .transform_left(transform_left),
    .half_unloading(half_unloading),
    .unload_left(unload_left),
    .load_start(load_start),
    .half_busy(half_busy),
    .half_size(half_size),
    .half_bins(half_bins),
    .half_detector(half_detector),
    .half_resolution(half_resolution),
    .half_base(half_base),
    .overflow_event(overflow_event),
    .busy(busy)
  );

  // LOADER
  spe_loader u_loader (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .load_start(load_start),
    .half_resolution(half_resolution),
    .half_size(half_size),
    .half_base(half_base),
    .sample_valid(sample_valid),
    .read_a_en(read_a_en),
    .read_a_addr(read_a_addr),
    .read_b_en(read_b_en),
    .read_b_addr(read_b_addr),
    .overlap_a_rdata(overlap_a_rdata),
    .overlap_b_rdata(overlap_b_rdata),
    .window_b_en(window_b_en),
    .window_b_addr(window_b_addr),
    .window_b_rdata(window_b_rdata),
    .load_busy(load_busy),
    .slot_valid(slot_valid),
    .slot_half(slot_half),
    .slot_pair(slot_pair),
    .slot_size(slot_size),
    .slot_last(slot_last),
    .slot_twiddle(slot_twiddle),
    .load_x0(load_x0),
    .load_x1(load_x1)
  );

  // TRANSFORM
  spe_fft u_fft (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .load_start(load_start),
    .half_busy(half_busy),
    .half_size(half_size),
    .half_bins(half_bins),
    .half_detector(half_detector),
    .half_resolution(half_resolution),
    .half_release(half_release),
    .half_transforming(half_transforming),
    .half_transformed(half_transformed),
    .transform_left(transform_left),
    .half_unloading(half_unloading),
    .unload_left(unload_left),
    .load_busy(load_busy),
    .slot_valid(slot_valid),
    .slot_half(slot_half),
    .slot_pair(slot_pair),
    .slot_size(slot_size),
    .slot_last(slot_last),
    .slot_twiddle(slot_twiddle),
    .load_x0(load_x0),
    .load_x1(load_x1),
    .bank_a_en(bank_a_en),
    .bank_a_we(bank_a_we),
    .bank_a_addr(bank_a_addr),
    .bank_a_wdata(bank_a_wdata),
    .bank_b_en(bank_b_en),
    .bank_b_addr(bank_b_addr),
    .bank_b_rdata(bank_b_rdata),
    .twiddle0_b_en(twiddle0_b_en),
    .twiddle0_b_addr(twiddle0_b_addr),
    .twiddle0_b_rdata(twiddle0_b_rdata),
    .twiddle1_b_en(twiddle1_b_en),
    .twiddle1_b_addr(twiddle1_b_addr),
    .twiddle1_b_rdata(twiddle1_b_rdata),
    .twiddle1_a_en(twiddle1_a_en),
    .twiddle1_a_we(twiddle1_a_we),
    .twiddle1_a_addr(twiddle1_a_addr),
    .twiddle1_a_wdata(twiddle1_a_wdata),
    .twiddle1_a_rdata(twiddle1_a_rdata),
    .table_write(table_write),
    .table_address(table_address),
    .table_data(table_data),
    .free_groups(free_groups),
    .group_valid(group_valid),
    .group_bins(group_bins),
    .group_last(group_last),
    .group_index(group_index),
    .group_resolution(group_resolution),
    .group_exponent(group_exponent),
    .group_bins_code(group_bins_code),
    .group_detector(group_detector)
  );

  // DETECTOR
  spe_detector u_detector (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .closing(closing),
    .group_valid(group_valid),
    .group_bins(group_bins),
    .group_last(group_last),
    .group_index(group_index),
    .group_resolution(group_resolution),
    .group_exponent(group_exponent),
    .group_bins_code(group_bins_code),
    .group_detector(group_detector),
    .free_groups(free_groups),
    .idle(detector_idle),
    .trace_valid(trace_valid),
    .trace_data(trace_data),
    .trace_ready(trace_ready)
  );

  // OVERLAP RAMS
  spe_sram_512x32 u_overlap0 (
    .clk(clk),
    .a_en(overlap_a_en[0]),
    .a_we(overlap_a_we[0]),
    .a_addr(overlap_a_addr[8:0]),
    .a_wdata(overlap_a_wdata[31:0]),
    .a_rdata(overlap_a_rdata[31:0]),
    .b_en(overlap_b_en[0]),
    .b_addr(overlap_b_addr[8:0]),
    .b_rdata(overlap_b_rdata[31:0])
  );

  spe_sram_512x32 u_overlap1 (
    .clk(clk),
    .a_en(overlap_a_en[1]),
    .a_we(overlap_a_we[1]),
    .a_addr(overlap_a_addr[17:9]),
    .a_wdata(overlap_a_wdata[63:32]),
    .a_rdata(overlap_a_rdata[63:32]),
    .b_en(overlap_b_en[1]),
    .b_addr(overlap_b_addr[17:9]),
    .b_rdata(overlap_b_rdata[63:32])
  );

  spe_sram_512x32 u_overlap2 (
    .clk(clk),
    .a_en(overlap_a_en[2]),
    .a_we(overlap_a_we[2]),
    .a_addr(overlap_a_addr[26:18]),
    .a_wdata(overlap_a_wdata[95:64]),
    .a_rdata(overlap_a_rdata[95:64]),
    .b_en(overlap_b_en[2]),
    .b_addr(overlap_b_addr[26:18]),
    .b_rdata(overlap_b_rdata[95:64])
  );

  // WINDOW RAM
  spe_sram_512x32 u_window (
    .clk(clk),
    .a_en(window_a_en),
    .a_we(window_a_we),
    .a_addr(window_a_addr),
    .a_wdata(window_a_wdata),
    .a_rdata(window_a_rdata),
    .b_en(window_b_en),
    .b_addr(window_b_addr),
    .b_rdata(window_b_rdata)
  );

  // BANK RAMS
  spe_sram_256x32 u_bank0 (
    .clk(clk),
    .a_en(bank_a_en[0]),
    .a_we(bank_a_we[0]),
    .a_addr(bank_a_addr[7:0]),
    .a_wdata(bank_a_wdata[31:0]),
    .a_rdata(bank_a_rdata[31:0]),
    .b_en(bank_b_en[0]),
    .b_addr(bank_b_addr[7:0]),
    .b_rdata(bank_b_rdata[31:0])
  );

  spe_sram_256x32 u_bank1 (
    .clk(clk),
    .a_en(bank_a_en[1]),
    .a_we(bank_a_we[1]),
    .a_addr(bank_a_addr[15:8]),
    .a_wdata(bank_a_wdata[63:32]),
    .a_rdata(bank_a_rdata[63:32]),
    .b_en(bank_b_en[1]),
    .b_addr(bank_b_addr[15:8]),
    .b_rdata(bank_b_rdata[63:32])
  );

  spe_sram_256x32 u_bank2 (
    .clk(clk),
    .a_en(bank_a_en[2]),
    .a_we(bank_a_we[2]),
    .a_addr(bank_a_addr[23:16]),
    .a_wdata(bank_a_wdata[95:64]),
    .a_rdata(bank_a_rdata[95:64]),
    .b_en(bank_b_en[2]),
    .b_addr(bank_b_addr[23:16]),
    .b_rdata(bank_b_rdata[95:64])
  );

  spe_sram_256x32 u_bank3 (
    .clk(clk),
    .a_en(bank_a_en[3]),
    .a_we(bank_a_we[3]),
    .a_addr(bank_a_addr[31:24]),
    .a_wdata(bank_a_wdata[127:96]),
    .a_rdata(bank_a_rdata[127:96]),
    .b_en(bank_b_en[3]),
    .b_addr(bank_b_addr[31:24]),
    .b_rdata(bank_b_rdata[127:96])
  );

  // TWIDDLE RAMS
  spe_sram_256x32 u_twiddle0 (
    .clk(clk),
    .a_en(twiddle0_a_en),
    .a_we(twiddle0_a_we),
    .a_addr(twiddle0_a_addr),
    .a_wdata(twiddle0_a_wdata),
    .a_rdata(twiddle0_a_rdata),
    .b_en(twiddle0_b_en),
    .b_addr(twiddle0_b_addr),
    .b_rdata(twiddle0_b_rdata)
  );

  spe_sram_256x32 u_twiddle1 (
    .clk(clk),
    .a_en(twiddle1_a_en),
    .a_we(twiddle1_a_we),
    .a_addr(twiddle1_a_addr),
    .a_wdata(twiddle1_a_wdata),
    .a_rdata(twiddle1_a_rdata),
    .b_en(twiddle1_b_en),
    .b_addr(twiddle1_b_addr),
    .b_rdata(twiddle1_b_rdata)
  );

  // RAM ACCESS CHECKS
  // No RAM may read and write one word in the same cycle. The checks wait for
  // the core reset, so that a four-state simulator does not fail them on the
  // unknown values before it.
  generate
    for (genvar r = 0; r < 3; r++) begin : g_overlap_check
      overlap_same_word : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
        !(overlap_a_en[r] && overlap_a_we[r] && overlap_b_en[r]
          && overlap_a_addr[9*r +: 9] == overlap_b_addr[9*r +: 9]));
    end
    for (genvar m = 0; m < 4; m++) begin : g_bank_check
      bank_same_word : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
        !(bank_a_en[m] && bank_a_we[m] && bank_b_en[m] && bank_a_addr[8*m +: 8] == bank_b_addr[8*m +: 8]));
    end
  endgenerate

  window_same_word : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(window_a_en && window_a_we && window_b_en && window_a_addr == window_b_addr));

  twiddle0_same_word : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(twiddle0_a_en && twiddle0_a_we && twiddle0_b_en && twiddle0_a_addr == twiddle0_b_addr));

  twiddle1_same_word : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(twiddle1_a_en && twiddle1_a_we && twiddle1_b_en && twiddle1_a_addr == twiddle1_b_addr));

endmodule
