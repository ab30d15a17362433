// ----------------------------------------------------------------------
// mcr_ring_node.sv    Register ring node with clock crossing
// ----------------------------------------------------------------------

module mcr_ring_node
  import mcr_pkg::*;
#(
  parameter bit REFUSALS = 1'b0
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   in_valid,
  input  logic                   in_write,
  input  logic [RING_HOP_W-1:0]  in_hop,
  input  logic [RING_ADDR_W-1:0] in_addr,
  input  logic [RING_DATA_W-1:0] in_data,
  input  logic                   in_done,
  input  logic                   in_error,
  output logic                   out_valid,
  output logic                   out_write,
  output logic [RING_HOP_W-1:0]  out_hop,
  output logic [RING_ADDR_W-1:0] out_addr,
  output logic [RING_DATA_W-1:0] out_data,
  output logic                   out_done,
  output logic                   out_error,

  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   reg_request,
  output logic                   reg_write,
  output logic [RING_ADDR_W-1:0] reg_addr,
  output logic [RING_DATA_W-1:0] reg_wdata,
  input  logic                   reg_done,
  input  logic                   reg_error,
  input  logic [RING_DATA_W-1:0] reg_rdata
);

  // ====================================================================
  // Crossings
  // ====================================================================

  logic ring_request;
  logic core_ack;
  logic request_core;
  logic ack_ring;
  logic core_alive_ring;

  mcr_sync u_request_sync (
    .clk      (clk),
    .async_in (ring_request),
    .sync_out (request_core)
  );

  mcr_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (core_ack),
    .sync_out (ack_ring)
  );

  mcr_sync u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (rst_n),
    .sync_out (core_alive_ring)
  );

  // ====================================================================
  // Ring side
  // ====================================================================

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_START,
    RING_PENDING
  } ring_state_t;

  ring_state_t            ring_state;
  logic                   held_write;
  logic [RING_ADDR_W-1:0] held_addr;
  logic [RING_DATA_W-1:0] held_data;
  logic [RING_DATA_W-1:0] core_rdata;
  logic                   owned;
  logic                   answer;
  logic                   answer_error;
  logic                   core_refused;

  assign owned = in_valid && !in_done && (in_hop == '0);

  // Answer with the error flag whenever the core side is seen in reset
  always_comb begin
    answer       = 1'b0;
    answer_error = 1'b0;
    case (ring_state)
      RING_START: begin
        answer       = !core_alive_ring;
        answer_error = !core_alive_ring;
      end
      RING_PENDING: begin
        answer       = !core_alive_ring || ack_ring;
        answer_error = !core_alive_ring || core_refused;
      end
      default: ;
    endcase
  end

  // Access state
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state   <= RING_IDLE;
      ring_request <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (owned)
            ring_state <= RING_START;
        end
        RING_START: begin
          if (answer)
            ring_state <= RING_IDLE;
          else if (!ack_ring) begin
            ring_state   <= RING_PENDING;
            ring_request <= 1'b1;
          end
        end
        RING_PENDING: begin
          if (answer) begin
            ring_state   <= RING_IDLE;
            ring_request <= 1'b0;
          end
        end
        default: ring_state <= RING_IDLE;
      endcase
    end
  end

  // No ring reset on the access fields: a request edge already in the
  // synchronizer when the ring reset strikes is still taken by the core
  // side, which must then see the access that was sent, not a read of 0
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && ring_state == RING_IDLE && owned) begin
      held_write <= in_write;
      held_addr  <= in_addr;
      held_data  <= in_data;
    end
  end

  // Outgoing frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_hop   <= '0;
      out_addr  <= '0;
      out_data  <= '0;
      out_done  <= 1'b0;
      out_error <= 1'b0;
    end else if (answer) begin
      out_valid <= 1'b1;
      out_write <= held_write;
      out_hop   <= '1;
      out_addr  <= held_addr;
      out_done  <= 1'b1;
      out_error <= answer_error;
      if (answer_error)
        out_data <= '0;
      else if (held_write)
        out_data <= held_data;
      else
        out_data <= core_rdata;
    end else begin
      out_valid <= in_valid && !owned;
      out_write <= in_write;
      out_hop   <= in_hop - 1'b1;
      out_addr  <= in_addr;
      out_data  <= in_data;
      out_done  <= in_done;
      out_error <= in_error;
    end
  end

  // ====================================================================
  // Core side
  // ====================================================================

  logic request_last;
  logic core_busy;

  // request_last leaves reset high, so a request already raised before
  // the reset ended is never taken as a new edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_last <= 1'b1;
      core_busy    <= 1'b0;
      core_ack     <= 1'b0;
      reg_request  <= 1'b0;
    end else begin
      request_last <= request_core;
      reg_request  <= 1'b0;
      if (request_core && !request_last && !core_busy && !core_ack) begin
        reg_request <= 1'b1;
        core_busy   <= 1'b1;
      end
      if (core_busy && reg_done) begin
        core_busy <= 1'b0;
        core_ack  <= 1'b1;
      end
      if (core_ack && !request_core)
        core_ack <= 1'b0;
    end
  end

  // Access fields, held until the next request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
    end else if (request_core && !request_last && !core_busy && !core_ack) begin
      reg_write <= held_write;
      reg_addr  <= held_addr;
      reg_wdata <= held_data;
    end
  end

  // No reset here: an acknowledge that has already crossed when the core
  // reset strikes is answered with the data that it acknowledged
  always_ff @(posedge clk) begin
    if (core_busy && reg_done)
      core_rdata <= reg_rdata;
  end

  // Refused accesses, for register blocks that can turn a write down
  if (REFUSALS) begin : g_refusals
    always_ff @(posedge clk) begin
      if (!rst_n)
        core_refused <= 1'b0;
      else if (core_busy && reg_done)
        core_refused <= reg_error;
    end
  end else begin : g_no_refusals
    assign core_refused = 1'b0;
  end

endmodule
