// Configuration block on cfg_clk: the AXI4-Lite slave, CONTROL, STATUS and
// the error counters. At every cfg_clk edge the pending counts of the core
// side are added in; that edge is also a core_clk edge, so the path is timed.
module hac_config
  import hac_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             ready_enable_next,

  // Core side
  input  logic [1:0][5:0][7:0] pending,
  input  logic [1:0]       tile_open,

  // AXI4-Lite
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_COUNTER = 10'h004;

  localparam logic [31:0] ID_VALUE = {16'h4843, 8'(LIGHTS), 8'h01};

  logic             count_enable;
  logic [5:0]       sticky;
  logic [5:0][15:0] counter;

  // Reserved STATUS bit 6 reads a tie cell, so that a later revision can
  // move it to a new signal in metal alone
  (* keep *) logic status_spare;

  hac_tie_low u_status_spare (
    .low (status_spare)
  );

  // Handshakes
  logic       write_fire;
  logic       read_fire;
  logic [9:0] write_word;
  logic [9:0] read_word;

  assign write_fire = axi_awready & axi_awvalid & axi_wvalid;
  assign read_fire = axi_arready & axi_arvalid;
  assign write_word = axi_awaddr[11:2];
  assign read_word = axi_araddr[11:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= ready_enable_next & axi_awvalid & axi_wvalid & ~axi_bvalid & ~axi_awready;
      axi_arready <= ready_enable_next & axi_arvalid & ~axi_rvalid & ~axi_arready;
    end
  end

  assign axi_wready = axi_awready;

  // Decode
  function automatic logic listed(input logic [9:0] word);
    return (word == ADDR_ID) | (word == ADDR_CONTROL) | (word == ADDR_STATUS)
         | ((word >= ADDR_COUNTER) & (word < ADDR_COUNTER + 10'd6));
  endfunction

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (read_word == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (read_word == ADDR_CONTROL) begin
      read_value = {31'd0, count_enable};
    end else if (read_word == ADDR_STATUS) begin
      read_value = {22'd0, tile_open, 1'b0, status_spare, sticky};
    end else begin
      for (int k = 0; k < 6; k++) begin
        if (read_word == ADDR_COUNTER + 10'(k)) begin
          read_value = {16'd0, counter[k]};
        end
      end
    end
  end

  // Responses
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= RESP_OKAY;
    end else begin
      if (write_fire) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= listed(write_word) ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end

      if (read_fire) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= read_value;
        axi_rresp <= listed(read_word) ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // Registers
  logic       write_low_byte;
  logic [5:0] status_clear;
  logic [5:0] counter_clear;

  // The STATUS write strobe is kept by name for a later revision's bit 6
  (* keep *) logic status_write;

  assign write_low_byte = write_fire & axi_wstrb[0];
  assign status_write = write_low_byte & (write_word == ADDR_STATUS);
  assign status_clear = status_write ? axi_wdata[5:0] : 6'd0;

  for (genvar k = 0; k < 6; k++) begin : g_counter
    logic [8:0]  fresh;
    logic [16:0] sum;
    logic [15:0] added;

    assign counter_clear[k] = write_low_byte & (write_word == ADDR_COUNTER + 10'(k));
    assign fresh = 9'(pending[0][k]) + 9'(pending[1][k]);
    assign sum = {1'b0, counter[k]} + 17'(fresh);
    assign added = sum[16] ? 16'hFFFF : sum[15:0];

    // A clear in the cycle of an error leaves the count of that cycle
    always_ff @(posedge clk) begin
      if (reset) begin
        counter[k] <= 16'd0;
      end else if (counter_clear[k]) begin
        counter[k] <= count_enable ? 16'(fresh) : 16'd0;
      end else if (count_enable) begin
        counter[k] <= added;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_enable <= 1'b1;
      sticky <= 6'd0;
    end else begin
      if (write_low_byte & (write_word == ADDR_CONTROL)) begin
        count_enable <= axi_wdata[0];
      end
      for (int k = 0; k < 6; k++) begin
        sticky[k] <= (sticky[k] & ~status_clear[k]) | (pending[0][k] != 8'd0) | (pending[1][k] != 8'd0);
      end
    end
  end

  // Local rules
  assert property (@(posedge clk) disable iff (reset !== 1'b0) axi_awready |=> !axi_awready);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) axi_arready |=> !axi_arready);
  assert property (@(posedge clk) axi_awready === 1'b1 |-> reset === 1'b0);
  assert property (@(posedge clk) axi_arready === 1'b1 |-> reset === 1'b0);

endmodule
