// Four-state reset run of hac_top: no control output may be unknown after reset
`timescale 1ns/1ps

module hac_four_state_tb;

  localparam real PERIOD_NS = 0.833;

  // Minimum reset lengths of the interface document, in core_clk cycles
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 2 * 8;

  localparam int CHECKED_CYCLES = 400;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          cfg_clk_en = 1'b0;
  logic          cfg_rst_n = 1'b0;

  logic [3:0]    res_ready;
  logic          rast_ready;
  logic          tex_out_valid;
  logic [511:0]  tex_out_data;
  logic [7:0]    scan_out;
  logic          flush_valid;
  logic [255:0]  flush_data;
  logic [14:0]   flush_addr;
  logic          flush_last;
  logic          axi_awready;
  logic          axi_wready;
  logic          axi_bvalid;
  logic [1:0]    axi_bresp;
  logic          axi_arready;
  logic          axi_rvalid;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  // Idle inputs, all known from time 0
  hac_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .res0_valid    (1'b0),
    .res0_data     (40'd0),
    .res0_ready    (res_ready[0]),
    .res1_valid    (1'b0),
    .res1_data     (40'd0),
    .res1_ready    (res_ready[1]),
    .res2_valid    (1'b0),
    .res2_data     (40'd0),
    .res2_ready    (res_ready[2]),
    .res3_valid    (1'b0),
    .res3_data     (40'd0),
    .res3_ready    (res_ready[3]),
    .rast_valid    (1'b0),
    .rast_data     (144'd0),
    .rast_ready    (rast_ready),
    .tex_in_valid  (1'b0),
    .tex_in_data   (512'd0),
    .tex_out_valid (tex_out_valid),
    .tex_out_data  (tex_out_data),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .flush_valid   (flush_valid),
    .flush_data    (flush_data),
    .flush_addr    (flush_addr),
    .flush_last    (flush_last),
    .flush_ready   (1'b1),
    .cfg_clk_en    (cfg_clk_en),
    .cfg_rst_n     (cfg_rst_n),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (12'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (12'd0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp)
  );

  // Clocks
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // The enable changes just after each core_clk edge, as from a register of the clock controller
  always @(posedge core_clk) begin
    cfg_clk_en <= #(0.1 * PERIOD_NS) ~cfg_clk_en;
  end

  // Control outputs
  localparam int OUTPUTS = 15;
  string names [OUTPUTS] = '{
    "res0_ready", "res1_ready", "res2_ready", "res3_ready", "rast_ready",
    "tex_out_valid", "flush_valid", "flush_last",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp",
    "axi_arready", "axi_rvalid", "axi_rresp"
  };

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    logic [OUTPUTS-1:0] unknown;
    unknown[0] = $isunknown(res_ready[0]);
    unknown[1] = $isunknown(res_ready[1]);
    unknown[2] = $isunknown(res_ready[2]);
    unknown[3] = $isunknown(res_ready[3]);
    unknown[4] = $isunknown(rast_ready);
    unknown[5] = $isunknown(tex_out_valid);
    unknown[6] = $isunknown(flush_valid);
    unknown[7] = $isunknown(flush_last);
    unknown[8] = $isunknown(axi_awready);
    unknown[9] = $isunknown(axi_wready);
    unknown[10] = $isunknown(axi_bvalid);
    unknown[11] = $isunknown(axi_bresp);
    unknown[12] = $isunknown(axi_arready);
    unknown[13] = $isunknown(axi_rvalid);
    unknown[14] = $isunknown(axi_rresp);
    return unknown;
  endfunction

  // Record
  string record_file;
  int unknown_samples = 0;
  int first_unknown [OUTPUTS];

  task automatic write_record();
    int channel;
    channel = $fopen(record_file, "w");
    if (channel == 0) begin
      $fatal(1, "cannot write %s", record_file);
    end
    $fdisplay(channel, "{\"key\": \"four_state\", \"value\": %0d, \"limit\": 0, \"pass\": %s,",
              unknown_samples, unknown_samples == 0 ? "true" : "false");
    $fdisplay(channel, " \"unit\": \"unknown output samples after reset\", \"cycles\": %0d}", CHECKED_CYCLES);
    $fclose(channel);
  endtask

  // Reset, release and checks
  initial begin
    int core_cycles;
    int cfg_cycles;
    logic [OUTPUTS-1:0] unknown;

    // The design's own assertions hold only once the reset has acted
    $assertoff;
    if (!$value$plusargs("record=%s", record_file)) begin
      $fatal(1, "no +record=FILE");
    end
    if (!$value$plusargs("core_reset_cycles=%d", core_cycles)) core_cycles = CORE_RESET_CYCLES;
    if (!$value$plusargs("cfg_reset_cycles=%d", cfg_cycles)) cfg_cycles = CFG_RESET_CYCLES;
    foreach (first_unknown[i]) first_unknown[i] = -1;

    if (core_cycles == 0) core_rst_n = 1'b1;
    if (cfg_cycles == 0) cfg_rst_n = 1'b1;
    for (int cycle = 0; cycle < core_cycles || cycle < cfg_cycles; cycle++) begin
      @(posedge core_clk);
      #(0.1 * PERIOD_NS);

      // The texture valid has no reset and is known two edges after its input
      if (cycle >= 2 && $isunknown(tex_out_valid)) begin
        unknown_samples++;
        $display("UNKNOWN tex_out_valid in reset cycle %0d", cycle);
      end

      if (cycle + 1 == core_cycles) core_rst_n = 1'b1;
      if (cycle + 1 == cfg_cycles) cfg_rst_n = 1'b1;
    end
    $display("resets released at %0t", $time);
    $asserton;

    // Sampled in the middle of each cycle, away from both edges
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge core_clk);
      unknown = unknown_outputs();
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          unknown_samples++;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
            $display("UNKNOWN %s in cycle %0d after release", names[i], cycle);
          end
        end
      end
    end

    write_record();
    if (unknown_samples != 0) begin
      $error("%0d unknown control output samples in %0d cycles after reset", unknown_samples, CHECKED_CYCLES);
    end else begin
      $display("no unknown control output in %0d cycles after reset", CHECKED_CYCLES);
    end
    $finish;
  end

endmodule
