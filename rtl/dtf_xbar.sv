// Crossbar from the eight port heads to the eight bank entries, with one round robin per bank.
module dtf_xbar (
    input  logic clk,
    input  logic reset,
    input  logic [dtf_pkg::NUM_PORTS-1:0] head_valid,
    input  dtf_pkg::entry_t [dtf_pkg::NUM_PORTS-1:0] head,
    output logic [dtf_pkg::NUM_PORTS-1:0] grant,
    input  logic [dtf_pkg::NUM_BANKS-1:0] bank_ready,
    input  logic restart_request,
    output logic restart_grant,
    output logic [dtf_pkg::NUM_BANKS-1:0] entry_valid,
    output dtf_pkg::entry_t [dtf_pkg::NUM_BANKS-1:0] entry,
    output logic [dtf_pkg::NUM_BANKS-1:0] entry_restart,
    output logic [dtf_pkg::NUM_BANKS-1:0][2:0] entry_port
);

  import dtf_pkg::*;

  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] winner;

  function automatic logic [NUM_PORTS-1:0] ports_below(int port);
    return NUM_PORTS'((1 << port) - 1);
  endfunction

  // RESTART
  // The restart entry goes to bank 0 ahead of every port.
  assign restart_grant = restart_request && bank_ready[0];
  assign entry_restart = NUM_BANKS'(restart_grant);

  // ROUND ROBIN PER BANK
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic open;                                 // the bank takes a port this cycle
    logic [NUM_PORTS-1:0] request;
    logic [NUM_PORTS-1:0] from_pointer;         // thermometer, ports at or after the pointer
    logic [NUM_PORTS-1:0] preferred;
    logic [NUM_PORTS-1:0] bank_winner;
    logic [NUM_PORTS-1:0] pointer_next;
    entry_t bank_entry;

    assign open = bank_ready[b] && !(b == 0 && restart_request);

    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        request[p] = head_valid[p] && head[p].index[2:0] == 3'(b);
      end
    end

    assign preferred = request & from_pointer;

    // A requester at or after the pointer wins over every lower requester that is also at or after
    // the pointer. A requester below the pointer wins only when none is at or after it.
    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        bank_winner[p] = open && request[p] && !(|(preferred & ports_below(p)))
            && (from_pointer[p] || !(|preferred) && !(|(request & ports_below(p))));
      end
    end

    assign winner[b] = bank_winner;

    // The pointer moves to the port after the winner, and after port 7 to all ones.
    always_comb begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        pointer_next[q] = bank_winner[NUM_PORTS-1] || (|(bank_winner & ports_below(q)));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        from_pointer <= '1;
      end else if (|bank_winner) begin
        from_pointer <= pointer_next;
      end
    end

    // ENTRY MUX
    always_comb begin
      bank_entry = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (bank_winner[p]) begin
          bank_entry = bank_entry | head[p];
        end
      end
    end

    always_comb begin
      entry_port[b] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (bank_winner[p]) begin
          entry_port[b] = entry_port[b] | 3'(p);
        end
      end
    end

    assign entry[b] = bank_entry;
    assign entry_valid[b] = (|bank_winner) || (b == 0 && restart_grant);
  end

  // GRANTS
  always_comb begin
    grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant = grant | winner[b];
    end
  end

endmodule
