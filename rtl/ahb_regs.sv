// ===========================================================================
// ahb_regs.sv : AHB-Lite registers, settings and counters
// ===========================================================================
module ahb_regs
  import whitney_pkg::*;
(
  input  logic                         clk_fabric,
  input  logic                         rst_fabric_n,
  input  logic                         clk_mesh,
  input  logic                         rst_mesh_n,

  // AHB-Lite slave, fabric clock
  input  logic                         ahb_hsel,
  input  logic [7:0]                   ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic [31:0]                  ahb_hrdata,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,

  // Settings, mesh clock
  output logic                         settings_valid,
  output logic                         cfg_target_en,
  output logic [whitney_pkg::WAYS-1:0] cfg_way_disable,
  output logic                         cfg_inject_en,
  output logic [2:0]                   cfg_inject_bank,
  output logic [7:0]                   cfg_inject_set,
  output logic [3:0]                   cfg_inject_way,
  output logic [5:0]                   cfg_inject_bit_a,
  output logic [5:0]                   cfg_inject_bit_b,

  // Events, mesh clock
  input  logic                         mesh_ready,
  input  logic [7:0]                   evt_ecc_corr,
  input  logic [7:0]                   evt_ecc_uncorr,
  input  logic                         evt_race_wait,
  input  logic                         evt_ack_stray
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------
  localparam logic [5:0]  INDEX_ID         = 6'h00;
  localparam logic [5:0]  INDEX_CTRL       = 6'h01;
  localparam logic [5:0]  INDEX_WAYDIS     = 6'h02;
  localparam logic [5:0]  INDEX_INJECT     = 6'h03;
  localparam logic [5:0]  INDEX_STATUS     = 6'h04;
  localparam logic [5:0]  INDEX_ECC_CORR   = 6'h05;
  localparam logic [5:0]  INDEX_ECC_UNCORR = 6'h06;
  localparam logic [5:0]  INDEX_RACE_WAIT  = 6'h07;
  localparam logic [5:0]  INDEX_ACK_STRAY  = 6'h08;
  localparam logic [5:0]  INDEX_CLEAR      = 6'h09;

  localparam logic [31:0] ID_VALUE         = {8'h57, 8'h53, 8'(WAYS), 8'h02};

  localparam logic [1:0]  HTRANS_NONSEQ    = 2'b10;
  localparam logic [1:0]  HTRANS_SEQ       = 2'b11;
  localparam logic [2:0]  HSIZE_WORD       = 3'b010;

  localparam int          SETTINGS_BITS    = 1 + 3 + 8 + 4 + 6 + 6 + WAYS + 1;
  localparam int          SNAPSHOT_BITS    = 2 + 4 * 32;

  // ------------------------------------------------------------------------
  // Reset state of the other domain
  // ------------------------------------------------------------------------
  logic mesh_out_of_reset;
  logic mesh_reset_seen;
  logic fabric_out_of_reset;
  logic fabric_reset_seen;

  sync_2ff u_mesh_reset_sync (
    .clk (clk_fabric),
    .d   (rst_mesh_n),
    .q   (mesh_out_of_reset)
  );

  sync_2ff u_fabric_reset_sync (
    .clk (clk_mesh),
    .d   (rst_fabric_n),
    .q   (fabric_out_of_reset)
  );

  assign mesh_reset_seen   = !mesh_out_of_reset;
  assign fabric_reset_seen = !fabric_out_of_reset;

  // ------------------------------------------------------------------------
  // Address phase
  // ------------------------------------------------------------------------
  logic [5:0] address_index;
  logic       transfer;
  logic       mapped;
  logic       writable;
  logic       always_open;
  logic       bad_transfer;

  assign address_index = ahb_haddr[7:2];
  assign transfer      = ahb_hsel && ahb_hready && ((ahb_htrans == HTRANS_NONSEQ) || (ahb_htrans == HTRANS_SEQ));
  assign mapped        = (address_index <= INDEX_CLEAR);
  assign writable      = (address_index == INDEX_CTRL) || (address_index == INDEX_WAYDIS) || (address_index == INDEX_INJECT)
                      || (address_index == INDEX_CLEAR);
  assign always_open   = (address_index == INDEX_ID) || (address_index == INDEX_STATUS);

  assign bad_transfer = (ahb_hsize != HSIZE_WORD)
                     || (ahb_haddr[1:0] != 2'b00)
                     || !mapped
                     || (ahb_hwrite && !writable)
                     || (mesh_reset_seen && !always_open);

  // ------------------------------------------------------------------------
  // Data phase
  // ------------------------------------------------------------------------
  logic accepted;
  logic phase_bad;
  logic phase_write_ctrl;
  logic phase_write_waydis;
  logic phase_write_inject;
  logic phase_write_clear;
  logic waydis_decide;
  logic waydis_full_data;
  logic [WAYS-1:0] waydis_data;
  logic error_first;
  logic error_second;
  logic waydis_full;
  logic write_ctrl;
  logic write_waydis;
  logic write_inject;
  logic [2:0] write_clear;

  // The data phase is decoded into one flag for each outcome, so that the
  // write data only passes the WAYDIS check on its way to the outputs.
  assign accepted = transfer && !error_first;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      phase_bad          <= 1'b0;
      phase_write_ctrl   <= 1'b0;
      phase_write_waydis <= 1'b0;
      phase_write_inject <= 1'b0;
      phase_write_clear  <= 1'b0;
      waydis_decide      <= 1'b0;
      waydis_full_data   <= 1'b0;
      error_second       <= 1'b0;
    end else begin
      phase_bad          <= accepted && bad_transfer;
      phase_write_ctrl   <= accepted && !bad_transfer && ahb_hwrite && (address_index == INDEX_CTRL);
      phase_write_waydis <= accepted && !bad_transfer && ahb_hwrite && (address_index == INDEX_WAYDIS);
      phase_write_inject <= accepted && !bad_transfer && ahb_hwrite && (address_index == INDEX_INJECT);
      phase_write_clear  <= accepted && !bad_transfer && ahb_hwrite && (address_index == INDEX_CLEAR);
      waydis_decide      <= phase_write_waydis;
      waydis_full_data   <= phase_write_waydis && (&ahb_hwdata[WAYS-1:0]);
      error_second       <= error_first;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (phase_write_waydis) begin
      waydis_data <= ahb_hwdata[WAYS-1:0];
    end
  end

  // A WAYDIS write takes one wait state, in which its data is checked and
  // registered. The response then comes from registers, because the 750 ps
  // budgets at both ends leave too little of the cycle for the check.
  assign waydis_full  = waydis_decide && waydis_full_data;
  assign error_first  = phase_bad || waydis_full;
  assign write_ctrl   = phase_write_ctrl;
  assign write_waydis = waydis_decide && !waydis_full_data;
  assign write_inject = phase_write_inject;
  assign write_clear  = phase_write_clear ? ahb_hwdata[2:0] : 3'b000;

  // The outputs are forced idle from the reset itself, because the
  // synchronous reset of the phase registers would leave the first cycle of
  // a fabric reset showing the old response.
  assign ahb_hreadyout = !(rst_fabric_n && (error_first || phase_write_waydis));
  assign ahb_hresp     = rst_fabric_n && (error_first || error_second);

  // Reserved write bits
  logic unused_write_bits;
  assign unused_write_bits = ^ahb_hwdata[30:27];

  // ------------------------------------------------------------------------
  // Settings registers
  // ------------------------------------------------------------------------
  logic            target_enable;
  logic [WAYS-1:0] way_disable;
  logic            inject_enable;
  logic [2:0]      inject_bank;
  logic [7:0]      inject_set;
  logic [3:0]      inject_way;
  logic [5:0]      inject_bit_b;
  logic [5:0]      inject_bit_a;

  logic            target_enable_next;
  logic [WAYS-1:0] way_disable_next;
  logic            inject_enable_next;
  logic [2:0]      inject_bank_next;
  logic [7:0]      inject_set_next;
  logic [3:0]      inject_way_next;
  logic [5:0]      inject_bit_b_next;
  logic [5:0]      inject_bit_a_next;

  always_comb begin
    target_enable_next = write_ctrl   ? ahb_hwdata[0]       : target_enable;
    way_disable_next   = write_waydis ? waydis_data         : way_disable;
    inject_enable_next = write_inject ? ahb_hwdata[31]      : inject_enable;
    inject_bank_next   = write_inject ? ahb_hwdata[26:24]   : inject_bank;
    inject_set_next    = write_inject ? ahb_hwdata[23:16]   : inject_set;
    inject_way_next    = write_inject ? ahb_hwdata[15:12]   : inject_way;
    inject_bit_b_next  = write_inject ? ahb_hwdata[11:6]    : inject_bit_b;
    inject_bit_a_next  = write_inject ? ahb_hwdata[5:0]     : inject_bit_a;
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      target_enable <= 1'b1;
      way_disable   <= '0;
      inject_enable <= 1'b0;
      inject_bank   <= '0;
      inject_set    <= '0;
      inject_way    <= '0;
      inject_bit_b  <= '0;
      inject_bit_a  <= '0;
    end else begin
      target_enable <= target_enable_next;
      way_disable   <= way_disable_next;
      inject_enable <= inject_enable_next;
      inject_bank   <= inject_bank_next;
      inject_set    <= inject_set_next;
      inject_way    <= inject_way_next;
      inject_bit_b  <= inject_bit_b_next;
      inject_bit_a  <= inject_bit_a_next;
    end
  end

  // ------------------------------------------------------------------------
  // Settings crossing
  // ------------------------------------------------------------------------
  localparam logic [SETTINGS_BITS-1:0] SETTINGS_RESET = SETTINGS_BITS'(1);

  logic [SETTINGS_BITS-1:0] settings_word;
  logic [SETTINGS_BITS-1:0] mesh_settings;
  logic                     settings_written;
  logic [2:0]               mesh_clear;

  assign settings_written = write_ctrl || write_waydis || write_inject;

  assign settings_word = {inject_enable, inject_bank, inject_set, inject_way, inject_bit_b, inject_bit_a,
                          way_disable, target_enable};

  settings_cdc #(
    .WIDTH      (SETTINGS_BITS),
    .RESET_WORD (SETTINGS_RESET),
    .PULSES     (3)
  ) u_settings_cdc (
    .clk_fabric        (clk_fabric),
    .rst_fabric_n      (rst_fabric_n),
    .mesh_reset_seen   (mesh_reset_seen),
    .fabric_word       (settings_word),
    .fabric_update     (settings_written),
    .fabric_pulse      (write_clear),
    .clk_mesh          (clk_mesh),
    .rst_mesh_n        (rst_mesh_n),
    .fabric_reset_seen (fabric_reset_seen),
    .mesh_word         (mesh_settings),
    .mesh_valid        (settings_valid),
    .mesh_pulse        (mesh_clear)
  );

  assign {cfg_inject_en, cfg_inject_bank, cfg_inject_set, cfg_inject_way, cfg_inject_bit_b, cfg_inject_bit_a,
          cfg_way_disable, cfg_target_en} = mesh_settings;

  // ------------------------------------------------------------------------
  // Counters and status, mesh clock
  // ------------------------------------------------------------------------
  logic [7:0]  ecc_corr_events;
  logic [7:0]  ecc_uncorr_events;
  logic        race_wait_event;
  logic        ack_stray_event;
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrected;
  logic [31:0] race_waits;
  logic [31:0] stray_acks;
  logic        ecc_error;
  logic        clear_ecc;
  logic        clear_race_wait;
  logic        clear_ack_stray;

  assign {clear_ack_stray, clear_race_wait, clear_ecc} = mesh_clear;

  // Events are registered first, so that the adders start from a register
  // whatever logic forms the event counts.
  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      ecc_corr_events   <= '0;
      ecc_uncorr_events <= '0;
      race_wait_event   <= 1'b0;
      ack_stray_event   <= 1'b0;
    end else begin
      ecc_corr_events   <= evt_ecc_corr;
      ecc_uncorr_events <= evt_ecc_uncorr;
      race_wait_event   <= evt_race_wait;
      ack_stray_event   <= evt_ack_stray;
    end
  end

  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      ecc_corrected   <= '0;
      ecc_uncorrected <= '0;
      race_waits      <= '0;
      stray_acks      <= '0;
      ecc_error       <= 1'b0;
    end else begin
      ecc_corrected   <= clear_ecc ? '0 : ecc_corrected + 32'(ecc_corr_events);
      ecc_uncorrected <= clear_ecc ? '0 : ecc_uncorrected + 32'(ecc_uncorr_events);
      race_waits      <= clear_race_wait ? '0 : race_waits + 32'(race_wait_event);
      stray_acks      <= clear_ack_stray ? '0 : stray_acks + 32'(ack_stray_event);
      ecc_error       <= !clear_ecc && (ecc_error || (ecc_uncorr_events != 8'd0));
    end
  end

  // ------------------------------------------------------------------------
  // Counter crossing
  // ------------------------------------------------------------------------
  logic [SNAPSHOT_BITS-1:0] mesh_snapshot;
  logic [SNAPSHOT_BITS-1:0] fabric_snapshot;

  assign mesh_snapshot = {mesh_ready, ecc_error, stray_acks, race_waits, ecc_uncorrected, ecc_corrected};

  counter_cdc #(
    .WIDTH (SNAPSHOT_BITS)
  ) u_counter_cdc (
    .clk_mesh        (clk_mesh),
    .rst_mesh_n      (rst_mesh_n),
    .mesh_word       (mesh_snapshot),
    .clk_fabric      (clk_fabric),
    .rst_fabric_n    (rst_fabric_n),
    .mesh_reset_seen (mesh_reset_seen),
    .fabric_word     (fabric_snapshot)
  );

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        status_ready;
  logic        status_ecc_error;

  // A snapshot can still show the state from before a mesh reset for a
  // cycle, so both status bits are also masked by the reset itself.
  assign status_ready     = fabric_snapshot[SNAPSHOT_BITS-1] && !mesh_reset_seen;
  assign status_ecc_error = fabric_snapshot[SNAPSHOT_BITS-2] && !mesh_reset_seen;

  // The settings are read from their next values, so that a read right
  // behind a write to the same register returns the new contents.
  always_comb begin
    read_value = '0;
    case (address_index)
      INDEX_ID: begin
        read_value = ID_VALUE;
      end
      INDEX_CTRL: begin
        read_value[0] = target_enable_next;
      end
      INDEX_WAYDIS: begin
        read_value[WAYS-1:0] = way_disable_next;
      end
      INDEX_INJECT: begin
        read_value = {inject_enable_next, 4'b0000, inject_bank_next, inject_set_next, inject_way_next,
                      inject_bit_b_next, inject_bit_a_next};
      end
      INDEX_STATUS: begin
        read_value[1:0] = {status_ecc_error, status_ready};
      end
      INDEX_ECC_CORR: begin
        read_value = fabric_snapshot[31:0];
      end
      INDEX_ECC_UNCORR: begin
        read_value = fabric_snapshot[63:32];
      end
      INDEX_RACE_WAIT: begin
        read_value = fabric_snapshot[95:64];
      end
      INDEX_ACK_STRAY: begin
        read_value = fabric_snapshot[127:96];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      read_data <= '0;
    end else if (accepted && !ahb_hwrite && !bad_transfer) begin
      read_data <= read_value;
    end else begin
      read_data <= '0;
    end
  end

  assign ahb_hrdata = read_data;

  // ------------------------------------------------------------------------
  // Bus checks
  // ------------------------------------------------------------------------
  error_two_cycles_a : assert property (
    @(posedge clk_fabric) disable iff (rst_fabric_n !== 1'b1)
    error_first |=> error_second && !error_first
  );

  no_change_on_error_a : assert property (
    @(posedge clk_fabric) disable iff (rst_fabric_n !== 1'b1)
    error_first |-> (settings_word == {inject_enable_next, inject_bank_next, inject_set_next, inject_way_next,
                                       inject_bit_b_next, inject_bit_a_next, way_disable_next, target_enable_next})
  );

  // ------------------------------------------------------------------------
  // Clear checks: a clear wins over an event of its own mesh cycle, so each
  // group it names reads zero in the next cycle whatever was counted.
  // ------------------------------------------------------------------------
  clear_ecc_wins_a : assert property (
    @(posedge clk_mesh) disable iff (rst_mesh_n !== 1'b1)
    clear_ecc |=> (ecc_corrected == '0) && (ecc_uncorrected == '0) && !ecc_error
  ) else $error("ahb_regs: ECC group not zero after a clear");

  clear_race_wait_wins_a : assert property (
    @(posedge clk_mesh) disable iff (rst_mesh_n !== 1'b1)
    clear_race_wait |=> (race_waits == '0)
  ) else $error("ahb_regs: RACE_WAIT not zero after a clear");

  clear_ack_stray_wins_a : assert property (
    @(posedge clk_mesh) disable iff (rst_mesh_n !== 1'b1)
    clear_ack_stray |=> (stray_acks == '0)
  ) else $error("ahb_regs: ACK_STRAY not zero after a clear");

endmodule
