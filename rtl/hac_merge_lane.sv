// Merge lane of one light: the two tile RAMs (one per buffer) and the
// read-merge-write pipeline. E0 reads the record of the ingress queue head,
// E1 is the cycle in which the RAM data arrives, and E2 merges a registered
// copy and writes it back. The write port serves the declaration queue before
// E2; an E2 that loses the port holds, and E0 and E1 hold with it. E1 and E2
// take every write to their own word into their copy at every edge, which also
// covers the old data that the RAM returns for a read at the edge of a write.
module hac_merge_lane
  import hac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Ingress queue head, and three or more results waiting
  input  logic                  head_valid,
  input  logic                  three_waiting,
  input  logic [TAG_BITS-1:0]   head_tag,
  input  logic [ADDR_BITS-1:0]  head_word,
  input  logic [2:0]            head_sample,
  input  logic                  head_hit,
  input  logic [14:0]           head_distance,
  input  logic [12:0]           head_fixed,
  output logic                  head_pop,

  // Declaration queue head
  input  logic                  decl_request,
  input  logic                  decl_buffer,
  input  logic [ADDR_BITS-1:0]  decl_word,
  input  logic [7:0]            decl_expected,
  input  logic                  decl_pending,
  (* keep *)
  output logic                  decl_grant,

  // Declaration queue probe for E2's word, for checks only
  output logic                  check_buffer,
  output logic [ADDR_BITS-1:0]  check_word,
  input  logic                  check_pending,

  // Release read, data in the next cycle
  input  logic                  release_valid,
  input  logic                  release_read,
  input  logic                  release_buffer,
  input  logic [ADDR_BITS-1:0]  release_word,
  output logic [REC_BITS-1:0]   release_record,

  // Slice state
  input  logic [1:0][TAG_BITS-1:0] buffer_tag,
  input  logic                  push_valid,
  input  logic                  push_buffer,
  input  logic [5:0]            push_base,
  output logic                  lookup_buffer,
  output logic [ADDR_BITS-1:0]  lookup_word,
  input  logic                  lookup_declared,

  // Record writes that leave R covering E
  output logic                  done_valid,
  output logic                  done_buffer,
  output logic [ADDR_BITS-1:0]  done_word,

  output logic                  lane_credit,
  output logic                  err_tile,
  output logic                  err_undeclared,
  output logic                  err_unexpected,
  output logic                  err_duplicate
);

  // Record without its spare top byte
  localparam int FIELD_BITS = REC_SUM + 16;

  // Tile RAMs
  logic [1:0]                 read_enable;
  logic [ADDR_BITS-1:0]       read_address;
  logic [1:0][REC_BITS-1:0]   read_data;
  logic [1:0]                 write_enable;
  logic [ADDR_BITS-1:0]       write_address;
  logic [REC_BITS-1:0]        write_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    hac_tile_ram u_tile_ram (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // Stage registers
  logic                     e1_valid;
  logic [TAG_BITS-1:0]      e1_tag;
  logic [ADDR_BITS-1:0]     e1_word;
  logic [2:0]               e1_sample;
  logic                     e1_hit;
  logic [14:0]              e1_distance;
  logic [12:0]              e1_fixed;
  logic                     e1_captured;
  logic [FIELD_BITS-1:0]    e1_record;

  logic                     e2_valid;
  logic [TAG_BITS-1:0]      e2_tag;
  logic [ADDR_BITS-1:0]     e2_word;
  logic [7:0]               e2_sample;
  logic                     e2_hit;
  logic [14:0]              e2_distance;
  logic [12:0]              e2_fixed;
  logic                     e2_declared;
  logic [FIELD_BITS-1:0]    e2_record;

  logic                     e1_buffer;
  logic                     e2_buffer;

  assign e1_buffer = e1_tag[0];
  assign e2_buffer = e2_tag[0];

  // E2 drop checks, in order
  logic tag_stale;
  logic unexpected;
  logic duplicate;
  logic e2_drop;

  logic [7:0] e2_expected;
  logic [7:0] e2_received;

  assign e2_expected = e2_record[REC_EXPECTED +: 8];
  assign e2_received = e2_record[REC_RECEIVED +: 8];
  assign tag_stale = e2_tag != buffer_tag[e2_buffer];
  assign unexpected = (e2_sample & e2_expected) == '0;
  assign duplicate = (e2_sample & e2_received) != '0;
  assign e2_drop = e2_valid && (tag_stale || !e2_declared || unexpected || duplicate);

  // Write-port grant: declarations first. merge_first is three_waiting
  // gated by a register that holds 0, so that a metal-only change can give E2
  // the port first while three or more results wait, by moving the register's
  // loads onto three_waiting's register. Behind a register, and not a tie
  // cell, the grant logic that E2's request and three_waiting drive is built
  // and timed in this revision too. It also keeps decl_grant a net of its
  // own: equal to decl_request, synthesis would fold the grant into the
  // declaration queue's request and leave nothing to rewire.
  logic merge_first;
  logic merge_first_enable;

  hac_hold_low u_merge_first (
    .clk (clk),
    .low (merge_first_enable)
  );

  assign merge_first = three_waiting && merge_first_enable;

  (* keep *) logic merge_request;
  (* keep *) logic merge_grant;

  assign merge_request = e2_valid && !tag_stale && e2_declared && !unexpected && !duplicate;
  assign decl_grant = decl_request && !(merge_request && merge_first);
  assign merge_grant = merge_request && (!decl_request || merge_first);

  // Holds
  logic e2_advance;
  logic e2_load;

  assign e2_advance = !e2_valid || e2_drop || merge_grant;
  assign e2_load = e1_valid && e2_advance;
  assign head_pop = head_valid && !decl_pending && !release_read && (!e1_valid || e2_advance);

  // Merge
  logic [7:0]            merged_received;
  logic [7:0]            merged_hits;
  logic [15:0]           merged_minimum;
  logic [15:0]           merged_sum;
  logic [FIELD_BITS-1:0] merged_record;
  logic                  closer;

  assign closer = e2_distance < e2_record[REC_MIN +: 15];
  assign merged_received = e2_received | e2_sample;
  assign merged_hits = e2_hit ? (e2_record[REC_HIT +: 8] | e2_sample) : e2_record[REC_HIT +: 8];
  assign merged_minimum = (e2_hit && closer) ? {1'b0, e2_distance} : e2_record[REC_MIN +: 16];
  assign merged_sum = e2_hit ? (e2_record[REC_SUM +: 16] + {3'b0, e2_fixed}) : e2_record[REC_SUM +: 16];
  assign merged_record = {merged_sum, merged_minimum, merged_hits, merged_received, e2_expected};

  // Declared record
  logic [FIELD_BITS-1:0] declared_record;

  assign declared_record = {16'h0000, FP16_INFINITY, 8'h00, 8'h00, decl_expected};

  // Write port
  logic                  write_valid;
  logic                  write_buffer;
  logic [FIELD_BITS-1:0] write_record;

  assign write_valid = decl_grant || merge_grant;
  assign write_buffer = decl_grant ? decl_buffer : e2_buffer;
  assign write_address = decl_grant ? decl_word : e2_word;
  assign write_record = decl_grant ? declared_record : merged_record;
  assign write_data = {{(REC_BITS - FIELD_BITS){1'b0}}, write_record};
  assign write_enable[0] = write_valid && !write_buffer;
  assign write_enable[1] = write_valid && write_buffer;

  // Snooping: writes at this edge to the word of the head, E1 and E2
  logic decl_hits_head;
  logic merge_hits_head;
  logic decl_hits_e1;
  logic merge_hits_e1;
  logic decl_hits_e2;

  assign decl_hits_head = decl_grant && decl_buffer == head_tag[0] && decl_word == head_word;
  assign merge_hits_head = merge_grant && e2_buffer == head_tag[0] && e2_word == head_word;
  assign decl_hits_e1 = decl_grant && decl_buffer == e1_buffer && decl_word == e1_word;
  assign merge_hits_e1 = merge_grant && e2_buffer == e1_buffer && e2_word == e1_word;
  assign decl_hits_e2 = decl_grant && decl_buffer == e2_buffer && decl_word == e2_word;

  // E1 copy: RAM output in its first cycle, its own register once held
  logic [FIELD_BITS-1:0] e1_data;

  assign e1_data = e1_captured ? e1_record : read_data[e1_buffer][FIELD_BITS-1:0];

  // Declared bit as it will be after this edge
  function automatic logic declared_after(
    input logic                 declared,
    input logic                 buffer,
    input logic [ADDR_BITS-1:0] word,
    input logic                 cleared_valid,
    input logic                 cleared_buffer,
    input logic [ADDR_BITS-1:0] cleared_word,
    input logic                 set_valid,
    input logic                 set_buffer,
    input logic [5:0]           set_base
  );
    logic cleared;
    logic set;
    cleared = cleared_valid && cleared_buffer == buffer && cleared_word == word;
    set = set_valid && set_buffer == buffer && set_base == {word[6:3], word[1:0]};
    return (declared && !cleared) || set;
  endfunction

  logic e1_declared_after;
  logic e2_declared_after;

  assign e1_declared_after = declared_after(lookup_declared, e1_buffer, e1_word,
                                            release_valid, release_buffer, release_word,
                                            push_valid, push_buffer, push_base);
  assign e2_declared_after = declared_after(e2_declared, e2_buffer, e2_word,
                                            release_valid, release_buffer, release_word,
                                            push_valid, push_buffer, push_base);

  assign lookup_buffer = e1_buffer;
  assign lookup_word = e1_word;
  assign check_buffer = e2_buffer;
  assign check_word = e2_word;

  // RAM read port: the release first
  assign read_address = release_read ? release_word : head_word;
  assign read_enable[0] = (release_read && !release_buffer) || (head_pop && !head_tag[0]);
  assign read_enable[1] = (release_read && release_buffer) || (head_pop && head_tag[0]);

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
    end else begin
      e1_valid <= head_pop || (e1_valid && !e2_advance);
      e2_valid <= e2_load || (e2_valid && !e2_advance);
    end
  end

  // E1
  always_ff @(posedge clk) begin
    if (head_pop) begin
      e1_tag <= head_tag;
      e1_word <= head_word;
      e1_sample <= head_sample;
      e1_hit <= head_hit;
      e1_distance <= head_distance;
      e1_fixed <= head_fixed;
      e1_captured <= decl_hits_head || merge_hits_head;
      e1_record <= write_record;
    end else if (!e2_advance) begin
      e1_captured <= 1'b1;
      if (decl_hits_e1 || merge_hits_e1) begin
        e1_record <= write_record;
      end else begin
        e1_record <= e1_data;
      end
    end
  end

  // E2: the merge loop closes through merged_record
  always_ff @(posedge clk) begin
    if (e2_load) begin
      e2_tag <= e1_tag;
      e2_word <= e1_word;
      e2_sample <= 8'b1 << e1_sample;
      e2_hit <= e1_hit;
      e2_distance <= e1_distance;
      e2_fixed <= e1_fixed;
      e2_declared <= e1_declared_after;
      if (merge_hits_e1) begin
        e2_record <= merged_record;
      end else if (decl_hits_e1) begin
        e2_record <= declared_record;
      end else begin
        e2_record <= e1_data;
      end
    end else begin
      e2_declared <= e2_declared_after;
      if (decl_hits_e2) begin
        e2_record <= declared_record;
      end
    end
  end

  // Release data
  logic release_buffer_read;

  always_ff @(posedge clk) begin
    if (release_read) begin
      release_buffer_read <= release_buffer;
    end
  end

  assign release_record = read_data[release_buffer_read];

  // Done: the write leaves R covering E
  logic write_covers;

  assign write_covers = decl_grant ? (decl_expected == '0)
                                   : ((e2_expected & ~merged_received) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= write_valid && write_covers;
    end
  end

  always_ff @(posedge clk) begin
    done_buffer <= write_buffer;
    done_word <= write_address;
  end

  // Credits and drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= 1'b0;
      err_tile <= 1'b0;
      err_undeclared <= 1'b0;
      err_unexpected <= 1'b0;
      err_duplicate <= 1'b0;
    end else begin
      lane_credit <= head_pop;
      err_tile <= e2_valid && tag_stale;
      err_undeclared <= e2_valid && !tag_stale && !e2_declared;
      err_unexpected <= e2_valid && !tag_stale && e2_declared && unexpected;
      err_duplicate <= e2_valid && !tag_stale && e2_declared && !unexpected && duplicate;
    end
  end

`ifndef SYNTHESIS
  // An unimpeded head is read at once, and written or dropped two edges later
  logic unimpeded;

  assign unimpeded = head_valid && !e1_valid && !e2_valid && !decl_request && !release_read;

  assert property (@(posedge clk) disable iff (!rst_n)
    unimpeded |-> head_pop);

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(unimpeded, 2) |-> e2_valid && (decl_request || merge_grant || e2_drop));

  // A held stage keeps its place and one entry leaves per credit
  assert property (@(posedge clk) disable iff (!rst_n)
    (e2_valid && !e2_advance) |=> e2_valid && $stable(e2_word) && $stable(e2_tag));

  assert property (@(posedge clk) disable iff (!rst_n)
    head_pop |-> !decl_pending && !release_read);

  // No merge into a record whose declaration is still queued
  assert property (@(posedge clk) disable iff (!rst_n)
    merge_grant |-> !check_pending);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable[0] && read_enable[1]) && !(write_enable[0] && write_enable[1]));
`endif

endmodule
