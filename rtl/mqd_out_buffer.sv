// ----------------------------------------------------------------------------
// mqd_out_buffer.sv  Output FIFO, bypass and out register
// ----------------------------------------------------------------------------

module mqd_out_buffer
  import mqd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // Results at O1
  input  logic [LANES-1:0]       result_valid,
  input  expanded_t [LANES-1:0]  result_entry,
  input  logic                   result_descriptor_valid,
  input  logic [255:0]           result_descriptor,

  // Output stream
  output logic [255:0]           out_tdata,
  output logic                   out_tvalid,
  input  logic                   out_tready,

  // One pulse per word that has left
  output logic                   credit_return
);

  localparam int ARRIVALS = (LANES == 3) ? 2 : 1;

  // --------------------------------------------------------------------------
  // Word forming
  // --------------------------------------------------------------------------

  // Entries of one cycle fill words from the low half. With three lanes, a
  // cycle that leaves three entries, one left over included, keeps the last
  // for one cycle as the low half of the next word. It leaves alone if no
  // entry comes in that cycle.
  logic [ARRIVALS-1:0]         word_valid;
  logic [ARRIVALS-1:0][255:0]  word;

  if (LANES == 3) begin : g_pack
    logic      spare_valid;
    expanded_t spare;
    logic      spare_next_valid;
    expanded_t spare_next;
    logic      spare_clk;

    always_comb begin
      expanded_t [3:0] sequence_entry;
      logic      [3:0] sequence_valid;
      int              count;
      count          = 0;
      sequence_entry = '0;
      sequence_valid = '0;
      if (spare_valid) begin
        sequence_entry[0] = spare;
        sequence_valid[0] = 1'b1;
        count             = 1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_valid[lane]) begin
          sequence_entry[count] = result_entry[lane];
          sequence_valid[count] = 1'b1;
          count++;
        end
      end
      word_valid       = '0;
      word             = '0;
      spare_next_valid = 1'b0;
      spare_next       = sequence_entry[2];
      if (result_descriptor_valid) begin
        word_valid[0] = 1'b1;
        word[0]       = result_descriptor;
        if (spare_valid) begin
          word_valid = 2'b11;
          word[0]    = {128'd0, spare};
          word[1]    = result_descriptor;
        end
      end else if (sequence_valid[0]) begin
        word_valid[0] = 1'b1;
        word[0]       = {sequence_valid[1] ? sequence_entry[1] : expanded_t'(0), sequence_entry[0]};
        if (sequence_valid[3]) begin
          word_valid[1] = 1'b1;
          word[1]       = {sequence_entry[3], sequence_entry[2]};
        end else if (sequence_valid[2]) begin
          spare_next_valid = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_next_valid;
      end
    end

    mqd_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_next_valid),
      .test_enable (test_enable),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare <= spare_next;
    end
  end else begin : g_single
    always_comb begin
      word_valid[0] = result_descriptor_valid | result_valid[0];
      if (result_descriptor_valid) begin
        word[0] = result_descriptor;
      end else begin
        word[0] = {result_entry[1] & {128{result_valid[1]}}, result_entry[0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Placement
  // --------------------------------------------------------------------------

  // Order of age: out register, bypass register, word read from a bank last
  // cycle, FIFO, arriving words. Arriving words go to the registers only
  // while the FIFO and the read in flight are empty and there is room,
  // decided from registers alone. A read is issued when its data will find
  // a register next cycle, which depends on out_tready.
  logic                 out_valid;
  logic                 bypass_valid;
  logic [255:0]         bypass_data;
  logic                 in_flight;
  logic                 in_flight_bank;
  logic [7:0]           fifo_count;
  logic [6:0]           write_pointer;
  logic [6:0]           read_pointer;
  logic [1:0][255:0]    bank_data;
  logic                 drain;
  logic [1:0]           held;
  logic [ARRIVALS-1:0]  to_register;
  logic [ARRIVALS-1:0]  to_fifo;
  logic                 read_go;
  logic [255:0]         read_word;

  assign drain = out_valid & out_tready;
  assign held  = 2'(out_valid) + 2'(bypass_valid) + 2'(in_flight);

  always_comb begin
    to_register = '0;
    to_fifo     = '0;
    if (word_valid[0]) begin
      if ((fifo_count == 8'd0) && (held <= 2'd1)) begin
        to_register[0] = 1'b1;
      end else begin
        to_fifo[0] = 1'b1;
      end
    end
    if (ARRIVALS == 2) begin
      if (word_valid[ARRIVALS-1]) begin
        if (to_register[0] && (held == 2'd0)) begin
          to_register[ARRIVALS-1] = 1'b1;
        end else begin
          to_fifo[ARRIVALS-1] = 1'b1;
        end
      end
    end
  end

  // Arrivals by bank: FIFO slot s is placed in bank s[0] at address s[6:1]
  logic [1:0]        arrival;
  logic [1:0][5:0]   arrival_address;
  logic [1:0][255:0] arrival_data;

  always_comb begin
    logic [6:0] slot;
    arrival         = '0;
    arrival_address = '0;
    arrival_data    = '0;
    slot            = write_pointer;
    for (int word_index = 0; word_index < ARRIVALS; word_index++) begin
      if (to_fifo[word_index]) begin
        arrival[slot[0]]         = 1'b1;
        arrival_address[slot[0]] = slot[6:1];
        arrival_data[slot[0]]    = word[word_index];
        slot                     = slot + 7'd1;
      end
    end
  end

  // Pending writes, one per bank
  logic [1:0]        pending_valid;
  logic [1:0][5:0]   pending_address;
  logic [1:0][255:0] pending_data;
  logic [1:0]        pending_next_valid;
  logic [1:0]        reading;

  // The read has priority over writes. It yields only when its bank holds a
  // pending word and receives another, or when its slot is still pending.
  logic       read_bank;
  logic       read_ready;

  assign read_bank  = read_pointer[0];
  assign read_ready = (fifo_count != 8'd0)
                    & ~(pending_valid[read_bank] & arrival[read_bank])
                    & ~(pending_valid[read_bank] & (pending_address[read_bank] == read_pointer[6:1]));
  assign read_go    = read_ready & ((held <= 2'd1) | ((held == 2'd2) & drain));

  // A bank that is not read writes its pending word first, and an arrival
  // that finds the bank busy takes the pending place. out_tready reaches
  // only the controls, never the write data.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         write;
    logic [5:0]   address;
    logic [255:0] write_data;
    logic         pending_clk;
    logic [5:0]   pending_address_register;
    logic [255:0] pending_data_register;

    assign reading[bank]            = read_go & (read_bank == bank[0]);
    assign write                    = ~reading[bank] & (pending_valid[bank] | arrival[bank]);
    assign pending_next_valid[bank] = arrival[bank] & (pending_valid[bank] | reading[bank])
                                    | pending_valid[bank] & reading[bank];

    always_comb begin
      if (reading[bank]) begin
        address = read_pointer[6:1];
      end else if (pending_valid[bank]) begin
        address = pending_address[bank];
      end else begin
        address = arrival_address[bank];
      end
    end

    assign write_data = pending_valid[bank] ? pending_data[bank] : arrival_data[bank];

    mqd_sram_64x256 u_bank (
      .clk        (clk),
      .enable     (write | reading[bank]),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );

    mqd_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (arrival[bank]),
      .test_enable (test_enable),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_address_register <= arrival_address[bank];
      pending_data_register    <= arrival_data[bank];
    end

    assign pending_address[bank] = pending_address_register;
    assign pending_data[bank]    = pending_data_register;
  end

  assign read_word = bank_data[in_flight_bank];

  // --------------------------------------------------------------------------
  // Out and bypass registers
  // --------------------------------------------------------------------------

  logic [2:0]        arriving_count;
  logic [1:0][255:0] arriving;
  logic              out_next_valid;
  logic [255:0]      out_next;
  logic              bypass_next_valid;
  logic [255:0]      bypass_next;
  logic              out_load;
  logic              bypass_load;

  always_comb begin
    arriving_count = '0;
    arriving       = '0;
    if (in_flight) begin
      arriving[0]    = read_word;
      arriving_count = 3'd1;
    end
    for (int word_index = 0; word_index < ARRIVALS; word_index++) begin
      if (to_register[word_index]) begin
        arriving[arriving_count[0]] = word[word_index];
        arriving_count              = arriving_count + 3'd1;
      end
    end

    out_next_valid    = out_valid;
    out_next          = out_tdata;
    bypass_next_valid = bypass_valid;
    bypass_next       = bypass_data;
    if (out_valid && !drain) begin
      if (!bypass_valid) begin
        bypass_next_valid = arriving_count != 3'd0;
        bypass_next       = arriving[0];
      end
    end else if (bypass_valid) begin
      out_next_valid    = 1'b1;
      out_next          = bypass_data;
      bypass_next_valid = arriving_count != 3'd0;
      bypass_next       = arriving[0];
    end else begin
      out_next_valid    = arriving_count != 3'd0;
      out_next          = arriving[0];
      bypass_next_valid = arriving_count > 3'd1;
      bypass_next       = arriving[1];
    end

    out_load    = out_next_valid & (~out_valid | drain);
    bypass_load = bypass_next_valid & (~bypass_valid | ~out_valid | drain);

    // The out register loads only when it is empty or drains, so its data
    // need not wait for out_tready. Run 08 missed setup by 4.7 ps at SS on
    // out_tready, which reached all 256 bits of this mux through five
    // buffers; the data now depends on registers alone.
    out_next = bypass_valid ? bypass_data : arriving[0];
  end

  logic out_clk;
  logic bypass_clk;

  mqd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tdata <= out_next;
  end

  mqd_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_load),
    .test_enable (test_enable),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= bypass_next;
  end

  assign out_tvalid = out_valid;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // Counts and pointers for each number of writes and reads, picked at the
  // end because the read depends on out_tready
  logic [1:0]        fifo_writes;
  logic [2:0][7:0]   count_kept;
  logic [2:0][7:0]   count_read;
  logic [2:0][6:0]   pointer_written;
  logic [6:0]        pointer_read;
  logic [7:0]        count_next;
  logic [6:0]        write_next;

  always_comb begin
    fifo_writes = '0;
    for (int word_index = 0; word_index < ARRIVALS; word_index++) begin
      fifo_writes = fifo_writes + 2'(to_fifo[word_index]);
    end
    for (int written = 0; written <= 2; written++) begin
      count_kept[written]      = fifo_count + 8'(written);
      count_read[written]      = fifo_count + 8'(written) - 8'd1;
      pointer_written[written] = write_pointer + 7'(written);
    end
    pointer_read = read_pointer + 7'd1;
    count_next   = read_go ? count_read[fifo_writes] : count_kept[fifo_writes];
    write_next   = pointer_written[fifo_writes];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid      <= 1'b0;
      bypass_valid   <= 1'b0;
      in_flight      <= 1'b0;
      in_flight_bank <= 1'b0;
      fifo_count     <= '0;
      write_pointer  <= '0;
      read_pointer   <= '0;
      pending_valid  <= '0;
      credit_return  <= 1'b0;
    end else begin
      out_valid      <= out_next_valid;
      bypass_valid   <= bypass_next_valid;
      in_flight      <= read_go;
      in_flight_bank <= read_pointer[0];
      fifo_count     <= count_next;
      write_pointer  <= write_next;
      read_pointer   <= read_go ? pointer_read : read_pointer;
      pending_valid  <= pending_next_valid;
      credit_return  <= drain;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks start at the first reset, since the state before it is
  // arbitrary and would fire them
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen) fifo_count <= 8'd128);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(bypass_valid && !out_valid));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) 3'(out_valid) + 3'(bypass_valid) + arriving_count - 3'(drain) <= 3'd2);

  // Bank writes of one cycle, counted from the slots
  logic [1:0][1:0] bank_arrivals;

  always_comb begin
    logic [6:0] slot;
    bank_arrivals = '0;
    slot          = write_pointer;
    for (int word_index = 0; word_index < ARRIVALS; word_index++) begin
      if (to_fifo[word_index]) begin
        bank_arrivals[slot[0]] = bank_arrivals[slot[0]] + 2'd1;
        slot                   = slot + 7'd1;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (reset || !reset_seen) bank_arrivals[bank] <= 2'd1);
    assert property (@(posedge clk) disable iff (reset || !reset_seen)
      !(pending_valid[bank] && arrival[bank] && reading[bank]));
    assert property (@(posedge clk) disable iff (reset || !reset_seen)
      !(reading[bank] && pending_valid[bank] && (pending_address[bank] == read_pointer[6:1])));
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen) (fifo_count != 8'd0) || (pending_valid == 2'b00));
`endif

endmodule
