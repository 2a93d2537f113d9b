// ===========================================================================
// counter_cdc.sv : counter snapshots from mesh to fabric clock
// ===========================================================================
module counter_cdc #(
  parameter int WIDTH = 8,
  parameter int QUIET = 12
) (
  // Mesh side
  input  logic             clk_mesh,
  input  logic             rst_mesh_n,
  input  logic [WIDTH-1:0] mesh_word,

  // Fabric side
  input  logic             clk_fabric,
  input  logic             rst_fabric_n,
  input  logic             mesh_reset_seen,
  output logic [WIDTH-1:0] fabric_word
);

  localparam int QUIET_BITS = $clog2(QUIET + 1);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_LOAD,
    SEND_SETTLE,
    SEND_REQUEST
  } send_state_t;

  send_state_t           send_state;
  logic                  request;
  logic [WIDTH-1:0]      held_word;
  logic [QUIET_BITS-1:0] quiet_count;
  logic                  quiet_done;
  logic                  ack_seen;
  logic                  start;

  logic                  request_seen;
  logic [WIDTH-1:0]      held_seen;
  logic                  acknowledge;
  logic                  capture;

  // ------------------------------------------------------------------------
  // Mesh side
  // ------------------------------------------------------------------------
  sync_2ff u_ack_sync (
    .clk (clk_mesh),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  // As for the settings, a new snapshot waits until request and acknowledge
  // have been low for QUIET cycles, which covers a late capture and a short
  // acknowledge pulse after a mesh reset. Twelve cycles cover four fabric
  // cycles at the receiver and three mesh cycles back, with one to spare.
  assign quiet_done = (quiet_count == QUIET_BITS'(QUIET));
  assign start      = rst_mesh_n && (send_state == SEND_IDLE) && quiet_done;

  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n || request || ack_seen) begin
      quiet_count <= '0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // Held snapshot, never reset, loaded only between handshakes
  always_ff @(posedge clk_mesh) begin
    if (start) begin
      held_word <= mesh_word;
    end
  end

  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      send_state <= SEND_IDLE;
      request    <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (start) begin
            send_state <= SEND_LOAD;
          end
        end
        // The request follows the word by two mesh cycles, because the
        // crossing paths are bounded by one mesh period and the word must
        // have settled at the fabric side before the request can arrive.
        SEND_LOAD: begin
          send_state <= SEND_SETTLE;
        end
        SEND_SETTLE: begin
          send_state <= SEND_REQUEST;
          request    <= 1'b1;
        end
        SEND_REQUEST: begin
          if (ack_seen) begin
            send_state <= SEND_IDLE;
            request    <= 1'b0;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Fabric side
  // ------------------------------------------------------------------------
  sync_2ff u_request_sync (
    .clk (clk_fabric),
    .d   (request),
    .q   (request_seen)
  );

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_word_sync
    sync_2ff u_sync (
      .clk (clk_fabric),
      .d   (held_word[bit_index]),
      .q   (held_seen[bit_index])
    );
  end

  assign capture = request_seen && !acknowledge;

  // The receiver is cleared by the mesh reset as seen here, not by the
  // fabric reset, so that snapshots keep arriving while the fabric domain is
  // in reset and the first read after its release is no older than usual.
  always_ff @(posedge clk_fabric) begin
    if (mesh_reset_seen) begin
      acknowledge <= 1'b0;
      fabric_word <= '0;
    end else if (capture) begin
      acknowledge <= 1'b1;
      fabric_word <= held_seen;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Handshake checks
  // ------------------------------------------------------------------------
  // The fabric-side checks also wait for the fabric reset, because the
  // synchronized mesh reset state is unknown for two cycles after power-on.
  logic receiver_checked;
  assign receiver_checked = rst_fabric_n && !mesh_reset_seen;

  held_stable_a : assert property (
    @(posedge clk_mesh) disable iff (rst_mesh_n !== 1'b1)
    request |-> $stable(held_word)
  );

  request_after_load_a : assert property (
    @(posedge clk_mesh) disable iff (rst_mesh_n !== 1'b1)
    $rose(request) |-> $past(send_state == SEND_SETTLE) && $stable(held_word)
  );

  ack_rise_a : assert property (
    @(posedge clk_fabric) disable iff (receiver_checked !== 1'b1)
    $rose(acknowledge) |-> $past(request_seen)
  );

  ack_fall_a : assert property (
    @(posedge clk_fabric) disable iff (receiver_checked !== 1'b1)
    $fell(acknowledge) |-> !$past(request_seen)
  );

  // Simulation has no metastability, so a word taken apart from its
  // sender shows up here as a mismatch.
  capture_whole_a : assert property (
    @(posedge clk_fabric) disable iff (receiver_checked !== 1'b1)
    capture |-> (held_seen == held_word)
  );

endmodule
