// ===========================================================================
// settings_cdc.sv : settings word from fabric to mesh clock
// ===========================================================================
module settings_cdc #(
  parameter int               WIDTH      = 8,
  parameter logic [WIDTH-1:0] RESET_WORD = '0,
  parameter int               PULSES     = 1,
  parameter int               QUIET      = 6
) (
  // Fabric side
  input  logic             clk_fabric,
  input  logic             rst_fabric_n,
  input  logic             mesh_reset_seen,
  input  logic [WIDTH-1:0] fabric_word,
  input  logic             fabric_update,
  input  logic [PULSES-1:0] fabric_pulse,

  // Mesh side
  input  logic             clk_mesh,
  input  logic             rst_mesh_n,
  input  logic             fabric_reset_seen,
  output logic [WIDTH-1:0] mesh_word,
  output logic             mesh_valid,
  output logic [PULSES-1:0] mesh_pulse
);

  localparam int QUIET_BITS = $clog2(QUIET + 1);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_LOAD,
    SEND_REQUEST
  } send_state_t;

  send_state_t            send_state;
  logic                   pending;
  logic                   request;
  logic [WIDTH-1:0]       held_word;
  logic [QUIET_BITS-1:0]  quiet_count;
  logic                   quiet_done;
  logic                   ack_seen;
  logic                   start;
  logic [PULSES-1:0]      pulse_owed;
  logic [PULSES-1:0]      held_pulse;

  logic                   request_seen;
  logic [WIDTH-1:0]       held_seen;
  logic [PULSES-1:0]      pulse_seen;
  logic                   acknowledge;
  logic                   capture;

  // ------------------------------------------------------------------------
  // Fabric side
  // ------------------------------------------------------------------------
  sync_2ff u_ack_sync (
    .clk (clk_fabric),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  // A send waits until request and acknowledge have both been low for QUIET
  // cycles. After an aborted send the mesh side can still take the old word
  // and pulse its acknowledge, and neither may overlap a new word. Six cycles
  // cover four mesh cycles to see the request fall and answer, and three
  // fabric cycles for the answer to arrive.
  assign quiet_done = (quiet_count == QUIET_BITS'(QUIET));
  assign start      = rst_fabric_n && (send_state == SEND_IDLE) && pending && !mesh_reset_seen && quiet_done;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n || request || ack_seen) begin
      quiet_count <= '0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // The mesh side fetches the settings after its own reset, so a send is
  // owed for as long as the mesh domain is seen in reset.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      pending <= 1'b1;
    end else if (fabric_update || (|fabric_pulse) || mesh_reset_seen) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // Pulse bits ride the next send once. Both resets drop them, so that a
  // pulse never outlives the state that it was meant for.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n || mesh_reset_seen) begin
      pulse_owed <= '0;
    end else if (start) begin
      pulse_owed <= fabric_pulse;
    end else begin
      pulse_owed <= pulse_owed | fabric_pulse;
    end
  end

  // Held word, never reset, loaded only between handshakes
  always_ff @(posedge clk_fabric) begin
    if (start) begin
      held_word  <= fabric_word;
      held_pulse <= pulse_owed;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      send_state <= SEND_IDLE;
      request    <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (start) begin
            send_state <= SEND_LOAD;
          end
        end
        SEND_LOAD: begin
          send_state <= SEND_REQUEST;
          request    <= 1'b1;
        end
        SEND_REQUEST: begin
          if (ack_seen || mesh_reset_seen) begin
            send_state <= SEND_IDLE;
            request    <= 1'b0;
          end
        end
        default: begin
          send_state <= SEND_IDLE;
          request    <= 1'b0;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Mesh side
  // ------------------------------------------------------------------------
  sync_2ff u_request_sync (
    .clk (clk_mesh),
    .d   (request),
    .q   (request_seen)
  );

  // The request rises one fabric cycle after the word is loaded, and the
  // crossing paths are bounded by one mesh period, so every bit has settled
  // here before the request can be seen.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_word_sync
    sync_2ff u_sync (
      .clk (clk_mesh),
      .d   (held_word[bit_index]),
      .q   (held_seen[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < PULSES; bit_index++) begin : g_pulse_sync
    sync_2ff u_sync (
      .clk (clk_mesh),
      .d   (held_pulse[bit_index]),
      .q   (pulse_seen[bit_index])
    );
  end

  assign capture = request_seen && !acknowledge && !fabric_reset_seen;

  // Pulse bits act in the capture cycle itself
  assign mesh_pulse = capture ? pulse_seen : '0;

  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      acknowledge <= 1'b0;
      mesh_valid  <= 1'b0;
      mesh_word   <= RESET_WORD;
    end else if (capture) begin
      acknowledge <= 1'b1;
      mesh_valid  <= 1'b1;
      mesh_word   <= held_seen;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Handshake checks
  // ------------------------------------------------------------------------
  held_stable_a : assert property (
    @(posedge clk_fabric) disable iff (rst_fabric_n !== 1'b1)
    request |-> $stable(held_word) && $stable(held_pulse)
  );

  request_after_load_a : assert property (
    @(posedge clk_fabric) disable iff (rst_fabric_n !== 1'b1)
    $rose(request) |-> $past(send_state == SEND_LOAD)
  );

  ack_rise_a : assert property (
    @(posedge clk_mesh) disable iff (rst_mesh_n !== 1'b1)
    $rose(acknowledge) |-> $past(request_seen)
  );

  ack_fall_a : assert property (
    @(posedge clk_mesh) disable iff (rst_mesh_n !== 1'b1)
    $fell(acknowledge) |-> !$past(request_seen)
  );

  // Simulation has no metastability, so a word taken apart from its
  // sender shows up here as a mismatch.
  capture_whole_a : assert property (
    @(posedge clk_mesh) disable iff (rst_mesh_n !== 1'b1)
    capture |-> (held_seen == held_word) && (pulse_seen == held_pulse)
  );

endmodule
