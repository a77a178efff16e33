// AXI4-Lite registers, table access, status flags and core reset sequencing.
module spe_axi_regs (
  input  logic         cfg_clk,
  input  logic         cfg_reset,
  input  logic         clk,
  input  logic         core_reset_request,
  input  logic         scan_en,
  output logic         closing,
  output logic         core_reset,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         engine_enable,
  output logic [5:0]   res_size,
  output logic [8:0]   res_overlap,
  output logic [5:0]   res_bins,
  output logic [5:0]   res_detector,
  output logic [2:0]   res_enable,
  output logic [35:0]  res_phase,
  input  logic         running,
  input  logic         busy,
  input  logic [2:0]   overflow_event,
  input  logic         overrun_event,
  output logic         window_a_en,
  output logic         window_a_we,
  output logic [8:0]   window_a_addr,
  output logic [31:0]  window_a_wdata,
  input  logic [31:0]  window_a_rdata,
  input  logic         window_b_en,
  input  logic [8:0]   window_b_addr,
  output logic         twiddle0_a_en,
  output logic         twiddle0_a_we,
  output logic [7:0]   twiddle0_a_addr,
  output logic [31:0]  twiddle0_a_wdata,
  input  logic [31:0]  twiddle0_a_rdata,
  output logic         twiddle1_a_we,
  output logic [7:0]   twiddle1_a_addr,
  output logic [31:0]  twiddle1_a_wdata
);

  import spe_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h5350_4501;
  localparam logic [31:0] CAPABILITY = {20'd0, 4'(LOG2_MAX_POINTS), 4'(RESOLUTIONS), 4'(COMPLEX_MULTIPLIERS)};
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_ACCEPT,
    WRITE_ACCEPT,
    READ_EXECUTE,
    WRITE_EXECUTE,
    TABLE_WAIT,
    READ_RESPONSE,
    WRITE_RESPONSE
  } state_t;

  logic gated_cfg_clk;

  state_t      state;
  logic        port_open;
  logic [11:0] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  logic        is_id;
  logic        is_capability;
  logic        is_control;
  logic        is_status;
  logic        is_config;
  logic        is_phase;
  logic [1:0]  register_resolution;
  logic        is_twiddle;
  logic        is_window;
  logic [31:0] register_value;
  logic [31:0] status_value;

  logic        table_request;
  logic        table_write;
  logic        table_window;
  logic [8:0]  table_address;
  logic [31:0] table_data;
  logic [3:0]  status_clear;

  logic [1:0]  size_field [3];
  logic [2:0]  overlap_field [3];
  logic [1:0]  bins_field [3];
  logic [1:0]  detector_field [3];
  logic [2:0]  enable_field;
  logic [11:0] phase_field [3];

  logic        table_ack;
  logic        read_issued;
  logic        read_captured;
  logic        window_conflict;
  logic        table_issue;
  logic [31:0] window_capture;
  logic [31:0] twiddle_capture;
  logic [31:0] table_read_data;

  logic [6:0]  closing_history;
  logic        running_previous;
  logic        engine_start;
  logic [3:0]  status_flags;

  // CLOCK GATE
  spe_clock_gate u_clock_gate (
    .clk(cfg_clk),
    .enable(state != IDLE),
    .test_enable(scan_en),
    .gated_clk(gated_cfg_clk)
  );

  // ADDRESS DECODE
  assign is_id = address == 12'h000;
  assign is_capability = address == 12'h004;
  assign is_control = address == 12'h008;
  assign is_status = address == 12'h00c;
  assign register_resolution = address[5:4] - 2'd1;
  assign is_config = address[11:6] == 6'd0 && address[5:4] != 2'd0 && address[3:0] == 4'h0;
  assign is_phase = address[11:6] == 6'd0 && address[5:4] != 2'd0 && address[3:0] == 4'h4;
  assign is_twiddle = address[11:10] == 2'b01 && address[1:0] == 2'b00;
  assign is_window = address[11] && address[1:0] == 2'b00;

  assign status_value = {21'd0, closing, busy, running, 4'd0, status_flags};

  always_comb begin
    register_value = 32'd0;
    if (is_id) begin
      register_value = BLOCK_ID;
    end else if (is_capability) begin
      register_value = CAPABILITY;
    end else if (is_control) begin
      register_value = {31'd0, engine_enable};
    end else if (is_status) begin
      register_value = status_value;
    end else if (is_config) begin
      register_value = {15'd0, enable_field[register_resolution], 2'd0, detector_field[register_resolution],
                        2'd0, bins_field[register_resolution], 1'b0, overlap_field[register_resolution],
                        2'd0, size_field[register_resolution]};
    end else if (is_phase) begin
      register_value = {20'd0, phase_field[register_resolution]};
    end
  end

  // AXI TRANSFERS
  // Readies are raised only after the valids are seen, so that a read and a
  // write offered together are taken one at a time, the read first. The port
  // opens one configuration cycle after closing falls, and shuts as soon as it rises.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= IDLE;
      port_open <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      table_request <= 1'b0;
      status_clear <= '0;
    end else begin
      port_open <= ~closing;
      status_clear <= '0;
      case (state)
        IDLE: begin
          if (port_open && !closing && !table_ack) begin
            if (axi_arvalid) begin
              state <= READ_ACCEPT;
              axi_arready <= 1'b1;
            end else if (axi_awvalid && axi_wvalid) begin
              state <= WRITE_ACCEPT;
              axi_awready <= 1'b1;
              axi_wready <= 1'b1;
            end
          end
        end
        READ_ACCEPT: begin
          state <= READ_EXECUTE;
          axi_arready <= 1'b0;
        end
        WRITE_ACCEPT: begin
          state <= WRITE_EXECUTE;
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
        end
        READ_EXECUTE: begin
          if (is_twiddle || is_window) begin
            state <= TABLE_WAIT;
            table_request <= 1'b1;
          end else begin
            state <= READ_RESPONSE;
            axi_rvalid <= 1'b1;
          end
        end
        WRITE_EXECUTE: begin
          if (write_strobe != 4'hf || !(is_id || is_capability || is_control || is_status || is_config || is_phase
                                        || is_twiddle || is_window) || (is_twiddle && (engine_enable || busy))) begin
            state <= WRITE_RESPONSE;
            axi_bvalid <= 1'b1;
          end else if (is_twiddle || is_window) begin
            state <= TABLE_WAIT;
            table_request <= 1'b1;
          end else begin
            state <= WRITE_RESPONSE;
            axi_bvalid <= 1'b1;
            if (is_status) begin
              status_clear <= write_data[3:0];
            end
          end
        end
        TABLE_WAIT: begin
          if (table_ack) begin
            table_request <= 1'b0;
            if (table_write) begin
              state <= WRITE_RESPONSE;
              axi_bvalid <= 1'b1;
            end else begin
              state <= READ_RESPONSE;
              axi_rvalid <= 1'b1;
            end
          end
        end
        READ_RESPONSE: begin
          if (axi_rready) begin
            state <= IDLE;
            axi_rvalid <= 1'b0;
          end
        end
        WRITE_RESPONSE: begin
          if (axi_bready) begin
            state <= IDLE;
            axi_bvalid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TRANSFER DATA
  always_ff @(posedge gated_cfg_clk) begin
    case (state)
      READ_ACCEPT: begin
        address <= axi_araddr;
      end
      WRITE_ACCEPT: begin
        address <= axi_awaddr;
        write_data <= axi_wdata;
        write_strobe <= axi_wstrb;
      end
      READ_EXECUTE: begin
        table_write <= 1'b0;
        table_window <= address[11];
        table_address <= address[10:2];
        axi_rdata <= register_value;
        axi_rresp <= (is_id || is_capability || is_control || is_status || is_config || is_phase
                      || is_twiddle || is_window) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
      WRITE_EXECUTE: begin
        table_write <= 1'b1;
        table_window <= address[11];
        table_address <= address[10:2];
        table_data <= write_data;
        axi_bresp <= RESPONSE_OKAY;
        if (write_strobe != 4'hf || !(is_id || is_capability || is_control || is_status || is_config || is_phase
                                      || is_twiddle || is_window) || (is_twiddle && (engine_enable || busy))) begin
          axi_bresp <= RESPONSE_SLVERR;
        end
      end
      TABLE_WAIT: begin
        axi_rdata <= table_read_data;
      end
      default: begin
      end
    endcase
  end

  // CONFIGURATION REGISTERS
  // Reserved codes are stored as the nearest legal code.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      engine_enable <= 1'b0;
      enable_field <= 3'b111;
      for (int r = 0; r < 3; r++) begin
        size_field[r] <= SIZE_512;
        overlap_field[r] <= 3'd4;
        bins_field[r] <= BINS_1;
        detector_field[r] <= DETECT_PEAK;
      end
      phase_field[0] <= 12'd0;
      phase_field[1] <= 12'd176;
      phase_field[2] <= 12'd688;
    end else if (state == WRITE_EXECUTE && write_strobe == 4'hf) begin
      if (is_control) begin
        engine_enable <= write_data[0];
      end
      if (is_config) begin
        size_field[register_resolution] <= write_data[1:0];
        overlap_field[register_resolution] <= write_data[6:4] > 3'd4 ? 3'd4 : write_data[6:4];
        bins_field[register_resolution] <= write_data[9:8] == 2'd3 ? BINS_4 : write_data[9:8];
        detector_field[register_resolution] <= write_data[13:12] == 2'd3 ? DETECT_AVERAGE : write_data[13:12];
        enable_field[register_resolution] <= write_data[16];
      end
      if (is_phase) begin
        phase_field[register_resolution] <= write_data[11:0];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      res_size[2*r +: 2] = size_field[r];
      res_overlap[3*r +: 3] = overlap_field[r];
      res_bins[2*r +: 2] = bins_field[r];
      res_detector[2*r +: 2] = detector_field[r];
      res_phase[12*r +: 12] = phase_field[r];
    end
  end

  assign res_enable = enable_field;

  // TABLE ACCESS ON THE CORE CLOCK
  // The request fields are configuration registers held for the whole
  // handshake, so they drive the RAM pins directly. A window write waits
  // while the loader reads the same word on port B.
  assign window_conflict = window_b_en && window_b_addr == table_address;
  assign table_issue = table_request & ~table_ack & ~read_issued & ~read_captured
                     & ~(table_write & table_window & window_conflict);

  assign window_a_en = table_issue & table_window;
  assign window_a_we = table_write;
  assign window_a_addr = table_address;
  assign window_a_wdata = table_data;
  assign twiddle0_a_en = table_issue & ~table_window;
  assign twiddle0_a_we = table_write;
  assign twiddle0_a_addr = table_address[7:0];
  assign twiddle0_a_wdata = table_data;
  assign twiddle1_a_we = table_issue & ~table_window & table_write;
  assign twiddle1_a_addr = table_address[7:0];
  assign twiddle1_a_wdata = table_data;

  always_ff @(posedge clk) begin
    window_capture <= window_a_rdata;
    twiddle_capture <= twiddle0_a_rdata;
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      table_ack <= 1'b0;
      read_issued <= 1'b0;
      read_captured <= 1'b0;
    end else if (!table_request) begin
      table_ack <= 1'b0;
    end else begin
      read_issued <= table_issue & ~table_write;
      read_captured <= read_issued;
      if ((table_issue && table_write) || read_captured) begin
        table_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_captured) begin
      table_read_data <= table_window ? window_capture : twiddle_capture;
    end
  end

  // CLOSING AND CORE RESET
  // core_reset needs closing in each of the last eight cycles. A shift
  // register rather than a counter lets it settle at power-up, when closing
  // has never been low.
  always_ff @(posedge clk) begin
    closing <= core_reset_request;
    closing_history <= {closing_history[5:0], closing};
    core_reset <= core_reset_request & closing & (&closing_history);
  end

  // STATUS FLAGS
  assign engine_start = running & ~running_previous;

  always_ff @(posedge clk) begin
    running_previous <= running;
    if (core_reset) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear & ~{4{engine_start}}) | {overrun_event, overflow_event};
    end
  end

endmodule
