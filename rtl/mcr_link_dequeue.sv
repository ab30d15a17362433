// ----------------------------------------------------------------------
// mcr_link_dequeue.sv    Read data, prefetched heads and copy output
// ----------------------------------------------------------------------

module mcr_link_dequeue
  import mcr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              read_valid,
  input  logic [CODE_W-1:0] read_data,

  output logic              committed_room,
  output logic              committed_any,
  output logic              pop,

  output logic              copy_valid,
  input  logic              copy_ready,
  output logic [DESC_W-1:0] copy_desc,

  output logic              single_event,
  output logic              double_event
);

  // Places after the read-data register: the output and the heads
  localparam int PLACES = PREFETCH_DEPTH + 1;

  // The read-data register must hold its copy under a stall only where
  // the places after it are fewer than the committed copies
  localparam bit HELD_STALLS = COMMIT_LIMIT > PLACES;

  // ====================================================================
  // Read data and syndrome register
  // ====================================================================

  logic [6:0]        read_syndrome;
  logic              held_valid;
  logic [CODE_W-1:0] held_code;
  logic [6:0]        held_syndrome;
  logic              held_leaves;
  logic [DESC_W-1:0] corrected;
  logic              single_error;
  logic              double_error;
  logic              push;

  mcr_secded64_syndrome u_syndrome (
    .code     (read_data),
    .syndrome (read_syndrome)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (!held_valid || held_leaves)
      held_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid && (!held_valid || held_leaves)) begin
      held_code     <= read_data;
      held_syndrome <= read_syndrome;
    end
  end

  mcr_secded64_correct u_correct (
    .code         (held_code),
    .syndrome     (held_syndrome),
    .data         (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // ====================================================================
  // Heads and output register
  // ====================================================================

  logic [PLACES-1:0] place_valid;
  logic [PLACES:0]   valid_above;
  logic [PLACES-1:0] valid_below;
  logic [PLACES-1:0] place_next;
  logic [PLACES-1:0] shift;
  logic [PLACES-1:0] fill;
  logic [DESC_W-1:0] place_desc [PLACES];
  logic [DESC_W-1:0] desc_above [PLACES+1];

  assign valid_above = {1'b0, place_valid};
  assign valid_below = {place_valid[PLACES-2:0], 1'b1};
  assign pop         = place_valid[0] && copy_ready;

  if (HELD_STALLS) begin : g_held_stalls
    assign held_leaves = held_valid && (!place_valid[PLACES-1] || pop);
  end else begin : g_held_flows
    assign held_leaves = held_valid;
  end

  assign push = held_leaves && !double_error;

  // A place shifts down on a pop and takes the new copy at the tail
  always_comb begin
    for (int j = 0; j < PLACES; j++) begin
      shift[j] = pop && valid_above[j+1];
      if (pop)
        fill[j] = push && place_valid[j] && !valid_above[j+1];
      else
        fill[j] = push && !place_valid[j] && valid_below[j];
      if (pop && !push)
        place_next[j] = valid_above[j+1];
      else if (push && !pop)
        place_next[j] = place_valid[j] || valid_below[j];
      else
        place_next[j] = place_valid[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      place_valid <= '0;
    else
      place_valid <= place_next;
  end

  always_comb begin
    for (int j = 0; j < PLACES; j++)
      desc_above[j] = place_desc[j];
    desc_above[PLACES] = corrected;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PLACES; j++) begin
      if (shift[j])
        place_desc[j] <= desc_above[j+1];
      else if (fill[j])
        place_desc[j] <= corrected;
    end
  end

  assign copy_valid = place_valid[0];
  assign copy_desc  = place_desc[0];

  // ====================================================================
  // Committed copies
  // ====================================================================

  logic [2:0] committed;

  always_comb begin
    committed = {2'b0, read_valid} + {2'b0, held_valid};
    for (int j = 0; j < PLACES; j++)
      committed = committed + {2'b0, place_valid[j]};
  end

  assign committed_room = committed < 3'(COMMIT_LIMIT);
  assign committed_any  = read_valid || held_valid || place_valid[0];

  // ====================================================================
  // Error events
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_event <= 1'b0;
      double_event <= 1'b0;
    end else begin
      single_event <= held_leaves && single_error;
      double_event <= held_leaves && double_error;
    end
  end

endmodule
