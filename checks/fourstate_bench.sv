// ============================================================================
// fourstate_bench.sv
// Control outputs known after reset, from an unknown start
// ============================================================================

`timescale 1ns/1ps

module fourstate_bench;

  localparam real PERIOD      = 0.800;
  localparam int  RESET_HOLD  = 16;
  localparam int  IDLE_CYCLES = 40;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n;
  logic         ctl_rst_n;
  logic         ctl_phase;
  logic         elem_valid;
  logic         elem_ready;
  logic [511:0] elem_data;
  logic [15:0]  elem_mask;
  logic [15:0]  elem_head;
  logic         elem_last;
  logic         drain_req_valid;
  logic         drain_req_ready;
  logic [7:0]   drain_req_row;
  logic         drain_rsp_valid;
  logic         drain_rsp_ready;
  logic [511:0] drain_rsp_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Top of the level, defined by the check in a file of its own
  `FOURSTATE_TOP dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  logic checking = 1'b0;
  int   unknown  = 0;
  int   samples  = 0;

  function automatic void expect_known(string name, logic [31:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        if (unknown <= 20) begin
          $display("UNKNOWN %s at %0.3f ns", name, $realtime);
        end
        return;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      expect_known("ctl_phase", ctl_phase, 1);
      expect_known("elem_ready", elem_ready, 1);
      expect_known("drain_req_ready", drain_req_ready, 1);
      expect_known("drain_rsp_valid", drain_rsp_valid, 1);
      expect_known("axi_awready", axi_awready, 1);
      expect_known("axi_wready", axi_wready, 1);
      expect_known("axi_bvalid", axi_bvalid, 1);
      expect_known("axi_arready", axi_arready, 1);
      expect_known("axi_rvalid", axi_rvalid, 1);
      expect_known("irq", irq, 1);
      if (axi_bvalid === 1'b1) begin
        expect_known("axi_bresp", axi_bresp, 2);
      end
      if (axi_rvalid === 1'b1) begin
        expect_known("axi_rresp", axi_rresp, 2);
        expect_known("axi_rdata", axi_rdata, 32);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fabric side of the control port
  // --------------------------------------------------------------------------

  // A transfer completes at the clk_ctl edge that follows a cycle with ctl_phase high
  task automatic wait_control_edge();
    do begin
      @(negedge clk);
    end while (ctl_phase !== 1'b1);
    @(posedge clk);
  endtask

  task automatic control_read(logic [7:0] address);
    int waited = 0;
    @(negedge clk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    do begin
      wait_control_edge();
      waited++;
    end while (axi_arready !== 1'b1 && waited < 20);
    @(negedge clk);
    axi_arvalid = 1'b0;
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (axi_rvalid !== 1'b1) begin
      $error("no read response from 0x%02h", address);
    end
    wait_control_edge();
  endtask

  task automatic control_write(logic [7:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge clk);
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    do begin
      wait_control_edge();
      waited++;
    end while (axi_awready !== 1'b1 && waited < 20);
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    waited = 0;
    while (axi_bvalid !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (axi_bvalid !== 1'b1) begin
      $error("no write response from 0x%02h", address);
    end
    wait_control_edge();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n           = 1'b0;
    ctl_rst_n       = 1'b0;
    elem_valid      = 1'b0;
    elem_data       = '0;
    elem_mask       = '0;
    elem_head       = '0;
    elem_last       = 1'b0;
    drain_req_valid = 1'b0;
    drain_req_row   = '0;
    drain_rsp_ready = 1'b1;
    axi_awvalid     = 1'b0;
    axi_awaddr      = '0;
    axi_wvalid      = 1'b0;
    axi_wdata       = '0;
    axi_wstrb       = '0;
    axi_bready      = 1'b1;
    axi_arvalid     = 1'b0;
    axi_araddr      = '0;
    axi_rready      = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;

    // Both resets from power-up, longer than either minimum
    repeat (RESET_HOLD) @(negedge clk);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    checking  = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);
    control_read(8'h08);
    control_write(8'h04, 32'h0000_0003);
    control_read(8'h04);
    control_read(8'h0c);
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("FOURSTATE %0d samples, %0d unknown control outputs", samples, unknown);
    if (unknown == 0 && samples > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $error("control outputs unknown after reset");
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 2000);
    $error("watchdog: the sequence did not finish");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
