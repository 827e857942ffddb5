// Scoreboard and release pointer of one slice. Each buffer has a declared bit
// per word, a done bit per word and lane, and an ended flag from the tile's
// last declaration. The pointer walks words 0 to 127 of buffer 0 and then of
// buffer 1, and releases a word once it is declared and done in every lane,
// or undeclared in an ended buffer. The readiness of the pointer's word is
// registered, so a release never follows one in the next cycle.
module hac_scoreboard
  import hac_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Declarations
  input  logic                               push_valid,
  input  logic                               push_buffer,
  input  logic [5:0]                         push_base,
  input  logic                               end_valid,
  input  logic                               end_buffer,

  // Lane record writes that leave R covering E
  input  logic [LIGHTS-1:0]                  done_valid,
  input  logic [LIGHTS-1:0]                  done_buffer,
  input  logic [LIGHTS-1:0][ADDR_BITS-1:0]   done_word,

  // Declared bits of each lane's E1 word
  input  logic [LIGHTS-1:0]                  lookup_buffer,
  input  logic [LIGHTS-1:0][ADDR_BITS-1:0]   lookup_word,
  output logic [LIGHTS-1:0]                  lookup_declared,

  // Release
  input  logic                               release_allowed,
  output logic                               release_valid,
  output logic                               release_read,
  output logic                               release_buffer,
  output logic [ADDR_BITS-1:0]               release_word
);

  localparam int ENTRIES = 2 * WORDS;

  logic [ENTRIES-1:0]             declared;
  logic [LIGHTS-1:0][ENTRIES-1:0] done;
  logic [1:0]                     ended;
  logic [ADDR_BITS:0]             pointer;

  // Lookups
  always_comb begin
    for (int l = 0; l < LIGHTS; l++) begin
      lookup_declared[l] = declared[{lookup_buffer[l], lookup_word[l]}];
    end
  end

  // Readiness of the pointer's word, one cycle late
  logic word_declared;
  logic word_done;
  logic word_ended;
  logic last_word;
  logic word_ready;
  logic ready_registered;
  logic declared_registered;
  logic moved;

  always_comb begin
    word_done = 1'b1;
    for (int l = 0; l < LIGHTS; l++) begin
      word_done = word_done && done[l][pointer];
    end
  end

  assign word_declared = declared[pointer];
  assign word_ended = ended[pointer[ADDR_BITS]];
  assign last_word = pointer[ADDR_BITS-1:0] == ADDR_BITS'(WORDS - 1);

  // The last word also waits for the end of the tile, so the ended flag that
  // it clears is never set again by a late last declaration.
  assign word_ready = (word_declared ? word_done : word_ended) && (word_ended || !last_word);

  assign release_valid = ready_registered && !moved && release_allowed;
  assign release_read = release_valid && declared_registered;
  assign release_buffer = pointer[ADDR_BITS];
  assign release_word = pointer[ADDR_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      ready_registered <= 1'b0;
      moved <= 1'b0;
    end else begin
      ready_registered <= word_ready;
      moved <= release_valid;
      if (release_valid) begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    declared_registered <= word_declared;
  end

  // Flags
  logic [ENTRIES-1:0] clear;
  logic [ENTRIES-1:0] declare;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      clear[i] = release_valid && pointer == (ADDR_BITS + 1)'(i);
      declare[i] = push_valid && push_buffer == i[ADDR_BITS]
                   && push_base == {i[6:3], i[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      declared <= '0;
      done <= '0;
      ended <= '0;
    end else begin
      declared <= (declared & ~clear) | declare;
      for (int l = 0; l < LIGHTS; l++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (clear[i]) begin
            done[l][i] <= 1'b0;
          end else if (done_valid[l] && {done_buffer[l], done_word[l]} == (ADDR_BITS + 1)'(i)) begin
            done[l][i] <= 1'b1;
          end
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (end_valid && end_buffer == b[0]) begin
          ended[b] <= 1'b1;
        end else if (release_valid && last_word && pointer[ADDR_BITS] == b[0]) begin
          ended[b] <= 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // A word is declared once per tile, and never in an ended buffer
  assert property (@(posedge clk) disable iff (!rst_n)
    (declare & (declared | clear)) == '0);

  assert property (@(posedge clk) disable iff (!rst_n)
    push_valid |-> !ended[push_buffer]);

  // Done only once declared
  for (genvar l = 0; l < LIGHTS; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      done_valid[l] |-> declared[{done_buffer[l], done_word[l]}]);
  end
`endif

endmodule
