// -----------------------------------------------------------------------------
// so_power_ctrl.sv
// Power-down handshake, clamp enables and SO reset
// -----------------------------------------------------------------------------

module so_power_ctrl (
  input  logic clk,
  input  logic rst,

  // Chip power controller
  input  logic pwr_req,
  output logic pwr_ack,

  // SO domain control
  input  logic so_idle,
  output logic so_hold,
  output logic so_rst,
  output logic clock_enable,
  output logic iso_en_south,
  output logic iso_en_east,

  // Always-on clk banks
  output logic so_updates_open,

  output logic active
);

  // ---------------------------------------------------------------------------
  // Parameters
  // ---------------------------------------------------------------------------

  // A beat can still be accepted in the cycle after so_hold rises, and it shows
  // on so_idle two cycles later. The drain waits for four idle cycles in a row.
  localparam int IDLE_CYCLES  = 4;
  localparam int RESET_CYCLES = 16;
  localparam int COUNT_W      = 4;

  typedef enum logic [2:0] {
    PWR_RUN,
    PWR_DRAIN,
    PWR_CLAMP,
    PWR_STOP,
    PWR_OFF,
    PWR_RESTORE,
    PWR_RELEASE,
    PWR_OPEN
  } power_state_t;

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------

  logic request;

  so_sync u_req_sync (
    .clk (clk),
    .d   (pwr_req),
    .q   (request)
  );

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  power_state_t       state;
  power_state_t       state_next;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic               idle_done;
  logic               reset_done;

  assign idle_done  = so_idle & (count == COUNT_W'(IDLE_CYCLES - 1));
  assign reset_done = count == COUNT_W'(RESET_CYCLES - 1);

  always_comb begin
    state_next = state;
    unique case (state)
      PWR_RUN:     if (request)    state_next = PWR_DRAIN;
      PWR_DRAIN:   if (idle_done)  state_next = PWR_CLAMP;
      PWR_CLAMP:                   state_next = PWR_STOP;
      PWR_STOP:                    state_next = PWR_OFF;
      PWR_OFF:     if (!request)   state_next = PWR_RESTORE;
      PWR_RESTORE: if (reset_done) state_next = PWR_RELEASE;
      PWR_RELEASE:                 state_next = PWR_OPEN;
      PWR_OPEN:                    state_next = PWR_RUN;
    endcase
  end

  // Idle cycles in the drain, reset cycles in the restore
  always_comb begin
    count_next = '0;
    if (state == PWR_DRAIN && so_idle) begin
      count_next = count + 1'b1;
    end
    if (state == PWR_RESTORE) begin
      count_next = count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Reset enters the powered-down state, so a chip reset never opens the clamps
  // onto an unpowered domain; the restore sequence leaves it.
  //
  // so_updates_open has the value of clock_enable. It is a register of its own
  // because it drives the eight always-on gates of the clk banks in the bar and
  // the strip, while clock_enable stays beside the switched domain's gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= PWR_OFF;
      count           <= '0;
      so_hold         <= 1'b1;
      iso_en_south    <= 1'b1;
      iso_en_east     <= 1'b1;
      clock_enable    <= 1'b0;
      so_rst          <= 1'b1;
      pwr_ack         <= 1'b1;
      so_updates_open <= 1'b0;
    end else begin
      state           <= state_next;
      count           <= count_next;
      so_hold         <= state_next != PWR_RUN;
      iso_en_south    <= state_next inside {PWR_CLAMP, PWR_STOP, PWR_OFF, PWR_RESTORE, PWR_RELEASE};
      iso_en_east     <= state_next inside {PWR_CLAMP, PWR_STOP, PWR_OFF, PWR_RESTORE, PWR_RELEASE};
      clock_enable    <= !(state_next inside {PWR_STOP, PWR_OFF});
      so_rst          <= state_next inside {PWR_STOP, PWR_OFF, PWR_RESTORE};
      pwr_ack         <= state_next inside {PWR_OFF, PWR_RESTORE, PWR_RELEASE, PWR_OPEN};
      so_updates_open <= !(state_next inside {PWR_STOP, PWR_OFF});
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign active = state inside {PWR_RUN, PWR_DRAIN, PWR_OPEN};

endmodule
