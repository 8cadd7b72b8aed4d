// ----------------------------------------------------------------------------
// mqd_limits.sv  Per-lane limits copies and S2 limits data
// ----------------------------------------------------------------------------

module mqd_limits
  import mqd_pkg::*;
#(
  parameter int LANES = 2,
  parameter int SPAN  = 2 * LANES
) (
  input  logic                         clk,
  input  logic                         test_enable,

  // Initialization
  input  logic                         sweep_active,
  input  logic [7:0]                   sweep_row,

  // Register access, lane 0 answers reads
  input  logic                         access,
  input  logic                         access_write,
  input  logic [7:0]                   access_class,
  input  logic [63:0]                  access_write_data,
  input  logic                         access_capture,
  output logic [63:0]                  access_read_data,

  // S1 reads
  input  logic [LANES-1:0]             port_read,
  input  logic [LANES-1:0][7:0]        port_class,

  // Read data kept for entries still waiting in S2
  input  logic [SPAN-1:0][LANES-1:0]   store_port,

  // S2 selects per issue slot
  input  logic [LANES-1:0][LANES-1:0]  slot_fresh,
  input  logic [LANES-1:0][SPAN-1:0]   slot_store,
  output limits_t [LANES-1:0]          slot_limits
);

  logic [LANES-1:0][63:0] port_data;

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;

    // Sweep first, then the register access, then S1
    always_comb begin
      enable     = sweep_active | port_read[lane];
      write      = sweep_active;
      address    = port_class[lane];
      write_data = '0;
      if (sweep_active) begin
        address = sweep_row;
      end else if (access) begin
        enable     = access_write | (lane == 0);
        write      = access_write;
        address    = access_class;
        write_data = access_write_data;
      end
    end

    mqd_sram_256x64 u_copy (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (port_data[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Read data store
  // --------------------------------------------------------------------------

  // Data arriving for an entry is stored in the cycle it appears, whether
  // the entry issues or not, because the copy's output changes after the
  // next access.
  logic [SPAN-1:0][63:0] store;

  for (genvar position = 0; position < SPAN; position++) begin : g_store
    logic        store_clk;
    logic [63:0] arriving;
    logic [63:0] held;

    always_comb begin
      arriving = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        arriving |= port_data[lane] & {64{store_port[position][lane]}};
      end
    end

    mqd_clock_gate u_gate (
      .clk         (clk),
      .enable      (|store_port[position]),
      .test_enable (test_enable),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      held <= arriving;
    end

    assign store[position] = held;
  end

  // --------------------------------------------------------------------------
  // Slot data
  // --------------------------------------------------------------------------

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      logic [63:0] row;
      row = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        row |= port_data[lane] & {64{slot_fresh[slot][lane]}};
      end
      for (int position = 0; position < SPAN; position++) begin
        row |= store[position] & {64{slot_store[slot][position]}};
      end
      slot_limits[slot] = limits_t'(row);
    end
  end

  // --------------------------------------------------------------------------
  // Register read data
  // --------------------------------------------------------------------------

  logic capture_clk;

  mqd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_read_data <= port_data[0];
  end

endmodule
