// Front input queue

module saa_front_queue
  import saa_pkg::*;
#(
  parameter int PAYLOAD_BITS = 1
)(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // flit in F0
  input  logic                    f0_accept,
  input  logic                    f0_close,
  input  logic [PAYLOAD_BITS-1:0] f0_payload,

  // window flow control, registered at the port
  input  logic                    window_done,

  // head register
  output logic                    head_leave,
  output logic                    head_close,
  output logic [PAYLOAD_BITS-1:0] head_payload,
  output logic                    backlog
);

  localparam int DEPTH = TOGGLE_CREDITS - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = PAYLOAD_BITS + 1;

  logic                               head_valid;
  logic                               window_busy;
  logic                               head_free;
  logic                               empty;
  logic                               push;
  logic                               pop;
  logic                               head_load;
  logic                               head_clock;
  logic [DEPTH-1:0]                   write_select;
  logic [DEPTH-1:0]                   read_select;
  logic [COUNT_BITS-1:0]              count;
  logic [COUNT_BITS-1:0]              count_next;
  logic                               select_f0;
  logic                               close_copy;
  logic [ENTRY_BITS-1:0]              f0_entry;
  logic [ENTRY_BITS-1:0]              head_entry;
  logic [ENTRY_BITS-1:0][DEPTH-1:0]   read_terms;
  logic [ENTRY_BITS-1:0]              read_entry;

  // hold a closing head while the previous window drains
  assign head_leave = head_valid & !(close_copy & window_busy);
  assign head_free = !head_valid | head_leave;

  // bypass the entries when none is waiting
  assign empty = count == '0;
  assign pop = !empty & head_free;
  assign push = f0_accept & !(empty & head_free);
  assign head_load = pop | (f0_accept & empty & head_free);
  assign backlog = !empty;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  assign f0_entry = {f0_close, f0_payload};

  // store waiting flits in gated entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry;

    saa_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (push & write_select[i]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= f0_entry;
    end

    for (genvar bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin : g_bit
      assign read_terms[bit_index][i] = read_select[i] & entry[bit_index];
    end
  end

  // select the oldest entry
  for (genvar bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin : g_read
    assign read_entry[bit_index] = |read_terms[bit_index];
  end

  // Load the head register from F0 or from the oldest entry. The select is a
  // registered copy of empty (count == 0 after every edge): it fans out to
  // every payload bit along the strip, and a copy of its own keeps that
  // tree off the entry enables, which empty also feeds through push.
  saa_clock_gate u_head_clock_gate (
    .clock       (clock),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= select_f0 ? f0_entry : read_entry;
  end

  assign head_close = head_entry[PAYLOAD_BITS];

  // A copy of the head's close bit on the ungated clock, loaded with the
  // head register. The head register's own close bit sits beside its loads
  // downstream, and the copy keeps head_leave, and through push the entry
  // enables, off that wire.
  always_ff @(posedge clock) begin
    if (head_load) begin
      close_copy <= select_f0 ? f0_close : read_entry[PAYLOAD_BITS];
    end
  end
  assign head_payload = head_entry[PAYLOAD_BITS-1:0];

  // Track occupancy and the window-busy flag. The flag starts set, because
  // the top sends one win_done once its own init has cleared the window
  // stores.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      select_f0 <= 1'b1;
      head_valid <= 1'b0;
      window_busy <= 1'b1;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      select_f0 <= count_next == '0;
      head_valid <= !head_free | head_load;
      window_busy <= (window_busy & !window_done) | (head_leave & close_copy);
    end
  end

endmodule
