// ============================================================================
// sru_top.svh
// Top-level ports and body of both depths
// ============================================================================

// Included after the module name by kazbek_sru.sv and kazbek_sru_h.sv, which
// define SRU_ROWS, SRU_BANK and SRU_REVISION first. No wrapper level is
// formed, so every instance name below the top is the same at both depths.
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  output logic         ctl_phase,
  input  logic         elem_valid,
  output logic         elem_ready,
  input  logic [511:0] elem_data,
  input  logic [15:0]  elem_mask,
  input  logic [15:0]  elem_head,
  input  logic         elem_last,
  input  logic         drain_req_valid,
  output logic         drain_req_ready,
  input  logic [7:0]   drain_req_row,
  output logic         drain_rsp_valid,
  input  logic         drain_rsp_ready,
  output logic [511:0] drain_rsp_data,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Bank depth and the revision register, set by the level's top file
  localparam int          ROWS       = `SRU_ROWS;
  localparam int          ROW_BITS   = $clog2(ROWS);
  localparam int          COUNT_BITS = ROW_BITS + 4;
  localparam logic [31:0] REVISION   = `SRU_REVISION;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  logic clk_ctl;
  logic core_reset;
  logic ctl_reset;

  logic        start_request;
  logic [15:0] vectors_setting;
  logic        start_ack;
  logic        start_accepted;
  logic        done_request;
  logic        done_ack;
  logic        pass_start;
  logic [15:0] pass_vectors;
  logic        pass_flushed;
  logic        busy;
  logic [COUNT_BITS-1:0] result_count;
  logic [31:0] segment_count;
  logic        length_error;
  logic        overflow;

  logic              advance;
  logic              beat_valid;
  logic              beat_pass_end;
  logic [11:0]       beat_index;
  logic [15:0]       beat_pending_tag;
  logic [15:0]       lane_active;
  logic [15:0][31:0] lane_value;
  logic [15:0]       lane_head;
  logic [15:0]       lane_tag_pending;
  logic [15:0][3:0]  lane_head_lane;
  logic [15:0][3:0]  lane_shift;

  logic              next_valid;
  logic [4:0]        next_count;
  logic              packed_valid;
  logic [4:0]        packed_count;
  logic              packed_pass_end;
  logic [11:0]       packed_index;
  logic [15:0]       packed_pending_tag;
  logic [15:0][31:0] packed_value;
  logic [15:0]       packed_head;
  logic [15:0]       packed_tag_pending;
  logic [15:0][3:0]  packed_head_lane;

  logic                   group_valid;
  logic                   group_closing;
  logic [LANES-1:0]       group_lane_valid;
  logic [LANES-1:0]       group_close_head;
  logic [LANES-1:0][31:0] group_value;
  logic [LANES-1:0]       group_head;
  logic [LANES-1:0][15:0] group_tag;

  logic                   scan_valid;
  logic                   scan_closing;
  logic [LANES-1:0]       scan_head;
  logic [LANES-1:0]       scan_open;
  logic [LANES-1:0][34:0] scan_sum;
  logic [LANES-1:0][15:0] scan_tag;
  logic [34:0]            scan_lead_sum;

  logic                   result_group;
  logic                   result_closing;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][2:0]  result_rank;
  logic [3:0]             result_total;
  logic [LANES-1:0][63:0] result_data;

  logic [7:0]       write_enable;
  logic [7:0][ROW_BITS-1:0] write_row;
  logic [7:0][63:0] write_data;
  logic [7:0]       bank_chip_enable;
  logic [7:0]       bank_write_enable;
  logic [7:0][ROW_BITS-1:0] bank_address;
  logic [7:0][63:0] bank_write_data;
  logic [7:0][63:0] bank_read_data;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks, resets and control
  // --------------------------------------------------------------------------

  sru_clock_reset u_clock_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .test_mode  (test_mode),
    .clk_ctl    (clk_ctl),
    .ctl_phase  (ctl_phase),
    .core_reset (core_reset),
    .ctl_reset  (ctl_reset)
  );

  sru_control #(
    .COUNT_BITS (COUNT_BITS),
    .REVISION   (REVISION)
  ) u_control (
    .clk_ctl         (clk_ctl),
    .ctl_reset       (ctl_reset),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .irq             (irq),
    .start_request   (start_request),
    .vectors_setting (vectors_setting),
    .start_ack       (start_ack),
    .start_accepted  (start_accepted),
    .done_request    (done_request),
    .done_ack        (done_ack),
    .core_busy       (busy),
    .core_in_reset   (core_reset),
    .result_count    (result_count),
    .segment_count   (segment_count),
    .length_error    (length_error),
    .overflow        (overflow)
  );

  sru_pass u_pass (
    .clk             (clk),
    .core_reset      (core_reset),
    .start_request   (start_request),
    .vectors_setting (vectors_setting),
    .start_ack       (start_ack),
    .start_accepted  (start_accepted),
    .pass_start      (pass_start),
    .pass_vectors    (pass_vectors),
    .pass_flushed    (pass_flushed),
    .busy            (busy),
    .done_request    (done_request),
    .done_ack        (done_ack)
  );

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  sru_ingress u_ingress (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .pass_start       (pass_start),
    .pass_vectors     (pass_vectors),
    .advance          (advance),
    .elem_valid       (elem_valid),
    .elem_ready       (elem_ready),
    .elem_data        (elem_data),
    .elem_mask        (elem_mask),
    .elem_head        (elem_head),
    .elem_last        (elem_last),
    .length_error     (length_error),
    .beat_valid       (beat_valid),
    .beat_pass_end    (beat_pass_end),
    .beat_index       (beat_index),
    .beat_pending_tag (beat_pending_tag),
    .lane_active      (lane_active),
    .lane_value       (lane_value),
    .lane_head        (lane_head),
    .lane_tag_pending (lane_tag_pending),
    .lane_head_lane   (lane_head_lane),
    .lane_shift       (lane_shift)
  );

  sru_compact u_compact (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .advance            (advance),
    .beat_valid         (beat_valid),
    .beat_pass_end      (beat_pass_end),
    .beat_index         (beat_index),
    .beat_pending_tag   (beat_pending_tag),
    .lane_active        (lane_active),
    .lane_value         (lane_value),
    .lane_head          (lane_head),
    .lane_tag_pending   (lane_tag_pending),
    .lane_head_lane     (lane_head_lane),
    .lane_shift         (lane_shift),
    .next_valid         (next_valid),
    .next_count         (next_count),
    .packed_valid       (packed_valid),
    .packed_count       (packed_count),
    .packed_pass_end    (packed_pass_end),
    .packed_index       (packed_index),
    .packed_pending_tag (packed_pending_tag),
    .packed_value       (packed_value),
    .packed_head        (packed_head),
    .packed_tag_pending (packed_tag_pending),
    .packed_head_lane   (packed_head_lane)
  );

  sru_repack #(
    .LANES (LANES)
  ) u_repack (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .next_valid         (next_valid),
    .next_count         (next_count),
    .packed_valid       (packed_valid),
    .packed_count       (packed_count),
    .packed_pass_end    (packed_pass_end),
    .packed_index       (packed_index),
    .packed_pending_tag (packed_pending_tag),
    .packed_value       (packed_value),
    .packed_head        (packed_head),
    .packed_tag_pending (packed_tag_pending),
    .packed_head_lane   (packed_head_lane),
    .advance            (advance),
    .group_valid        (group_valid),
    .group_closing      (group_closing),
    .group_lane_valid   (group_lane_valid),
    .group_close_head   (group_close_head),
    .group_value        (group_value),
    .group_head         (group_head),
    .group_tag          (group_tag)
  );

  sru_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .group_valid      (group_valid),
    .group_closing    (group_closing),
    .group_lane_valid (group_lane_valid),
    .group_close_head (group_close_head),
    .group_value      (group_value),
    .group_head       (group_head),
    .group_tag        (group_tag),
    .scan_valid       (scan_valid),
    .scan_closing     (scan_closing),
    .scan_head        (scan_head),
    .scan_open        (scan_open),
    .scan_sum         (scan_sum),
    .scan_tag         (scan_tag),
    .scan_lead_sum    (scan_lead_sum)
  );

  sru_carry #(
    .LANES (LANES)
  ) u_carry (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .scan_valid     (scan_valid),
    .scan_closing   (scan_closing),
    .scan_head      (scan_head),
    .scan_open      (scan_open),
    .scan_sum       (scan_sum),
    .scan_tag       (scan_tag),
    .scan_lead_sum  (scan_lead_sum),
    .result_group   (result_group),
    .result_closing (result_closing),
    .result_valid   (result_valid),
    .result_rank    (result_rank),
    .result_total   (result_total),
    .result_data    (result_data)
  );

  sru_scatter #(
    .LANES (LANES),
    .ROWS  (ROWS)
  ) u_scatter (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .result_group   (result_group),
    .result_closing (result_closing),
    .result_valid   (result_valid),
    .result_rank    (result_rank),
    .result_total   (result_total),
    .result_data    (result_data),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .write_data     (write_data),
    .pass_flushed   (pass_flushed),
    .result_count   (result_count),
    .segment_count  (segment_count),
    .overflow       (overflow)
  );

  // --------------------------------------------------------------------------
  // Drain and banks
  // --------------------------------------------------------------------------

  sru_drain #(
    .ROWS (ROWS)
  ) u_drain (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .busy              (busy),
    .drain_req_valid   (drain_req_valid),
    .drain_req_ready   (drain_req_ready),
    .drain_req_row     (drain_req_row),
    .drain_rsp_valid   (drain_rsp_valid),
    .drain_rsp_ready   (drain_rsp_ready),
    .drain_rsp_data    (drain_rsp_data),
    .write_enable      (write_enable),
    .write_row         (write_row),
    .write_data        (write_data),
    .bank_chip_enable  (bank_chip_enable),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data)
  );

  `SRU_BANK u_bank0 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  `SRU_BANK u_bank1 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  `SRU_BANK u_bank2 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  `SRU_BANK u_bank3 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[3]),
    .write_enable (bank_write_enable[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

  `SRU_BANK u_bank4 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[4]),
    .write_enable (bank_write_enable[4]),
    .address      (bank_address[4]),
    .write_data   (bank_write_data[4]),
    .read_data    (bank_read_data[4])
  );

  `SRU_BANK u_bank5 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[5]),
    .write_enable (bank_write_enable[5]),
    .address      (bank_address[5]),
    .write_data   (bank_write_data[5]),
    .read_data    (bank_read_data[5])
  );

  `SRU_BANK u_bank6 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[6]),
    .write_enable (bank_write_enable[6]),
    .address      (bank_address[6]),
    .write_data   (bank_write_data[6]),
    .read_data    (bank_read_data[6])
  );

  `SRU_BANK u_bank7 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[7]),
    .write_enable (bank_write_enable[7]),
    .address      (bank_address[7]),
    .write_data   (bank_write_data[7]),
    .read_data    (bank_read_data[7])
  );

