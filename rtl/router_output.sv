// Router output port

module router_output
  import llc_pkg::*;
#(
  parameter bit EJECT = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic port_open,

  // Credit accounting
  input  logic [VCS-1:0] sent,
  input  logic [VCS-1:0] credit_received,
  output logic [VCS-1:0] credit_ready,

  // Switch traversal
  input  logic switch_valid,
  input  logic [FLIT_WIDTH-1:0] switch_flit,
  input  logic switch_vc,
  input  logic switch_head,
  input  logic switch_tail,

  // Output register
  output logic [FLIT_WIDTH-1:0] out_flit,
  output logic out_valid,
  output logic out_vc,
  output logic out_head,
  output logic out_tail,
  output logic out_parity,

  // Credit return for the input of this port
  input  logic [VCS-1:0] freed,
  output logic [VCS-1:0] out_credit,
  output logic out_credit_parity
);

  if (EJECT) begin : g_eject
    // Count free NI entries, one pool for each VC
    logic [VCS-1:0][EJECT_COUNT_WIDTH-1:0] eject_count;
    logic [VCS-1:0][EJECT_COUNT_WIDTH-1:0] eject_returned;
    logic [VCS-1:0] eject_free;

    always_comb begin
      for (int channel = 0; channel < VCS; channel++) begin
        eject_returned[channel] = eject_count[channel] + EJECT_COUNT_WIDTH'(credit_received[channel]);
      end
    end

    // Keep the nonzero flags in flops, so that allocation starts from them
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        eject_count <= {VCS{EJECT_COUNT_WIDTH'(EJECT_DEPTH)}};
        eject_free <= '1;
      end else begin
        for (int channel = 0; channel < VCS; channel++) begin
          if (sent[channel]) begin
            eject_count[channel] <= eject_returned[channel] - 1'b1;
            eject_free[channel] <= eject_returned[channel] > EJECT_COUNT_WIDTH'(1);
          end else begin
            eject_count[channel] <= eject_returned[channel];
            eject_free[channel] <= eject_returned[channel] != '0;
          end
        end
      end
    end

    assign credit_ready = eject_free;
    assign out_credit = '0;
    assign out_credit_parity = 1'b0;
  end else begin : g_link
    // Count the neighbour's free entries under the reservation rule
    logic [COUNT_WIDTH-1:0] free_entries;
    logic [VCS-1:0][COUNT_WIDTH-1:0] held_entries;
    logic [COUNT_WIDTH-1:0] free_returned;
    logic [VCS-1:0][COUNT_WIDTH-1:0] held_returned;
    logic shared_free;
    logic [VCS-1:0] below_limit;
    logic shared_ready;

    // Let a registered credit count in the cycle that the counters take it
    // in. Waiting for the counters would stretch the link loop to six cycles.
    assign shared_ready = shared_free || (|credit_received);

    always_comb begin
      for (int channel = 0; channel < VCS; channel++) begin
        credit_ready[channel] = port_open && shared_ready && (below_limit[channel] || credit_received[channel]);
      end
    end

    // Add the returned credits, then choose the sums once the grant is known
    assign free_returned = free_entries + COUNT_WIDTH'(credit_received[0]) + COUNT_WIDTH'(credit_received[1]);

    always_comb begin
      for (int channel = 0; channel < VCS; channel++) begin
        held_returned[channel] = held_entries[channel] - COUNT_WIDTH'(credit_received[channel]);
      end
    end

    // Keep the limit flags in flops, so that allocation starts from them
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free_entries <= COUNT_WIDTH'(BUFFER_DEPTH);
        held_entries <= '0;
        shared_free <= 1'b1;
        below_limit <= '1;
      end else begin
        if (|sent) begin
          free_entries <= free_returned - 1'b1;
          shared_free <= free_returned > COUNT_WIDTH'(1);
        end else begin
          free_entries <= free_returned;
          shared_free <= free_returned != '0;
        end
        for (int channel = 0; channel < VCS; channel++) begin
          if (sent[channel]) begin
            held_entries[channel] <= held_returned[channel] + 1'b1;
            below_limit[channel] <= held_returned[channel] != COUNT_WIDTH'(BUFFER_DEPTH - 2);
          end else begin
            held_entries[channel] <= held_returned[channel];
            below_limit[channel] <= held_returned[channel] != COUNT_WIDTH'(BUFFER_DEPTH - 1);
          end
        end
      end
    end

    // Return credits, holding them while the link is quiet
    logic [VCS-1:0][COUNT_WIDTH-1:0] pending_credits;
    logic [VCS-1:0] credit_send;

    always_comb begin
      for (int channel = 0; channel < VCS; channel++) begin
        credit_send[channel] = port_open && (freed[channel] || (pending_credits[channel] != '0));
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending_credits <= '0;
        out_credit <= '0;
        out_credit_parity <= 1'b0;
      end else begin
        for (int channel = 0; channel < VCS; channel++) begin
          pending_credits[channel] <= pending_credits[channel] + COUNT_WIDTH'(freed[channel]) - COUNT_WIDTH'(credit_send[channel]);
        end
        out_credit <= credit_send;
        out_credit_parity <= ^credit_send;
      end
    end
  end

  // Load the output register
  logic output_clock;
  logic load;

  clock_gate u_gate (
    .clk(clk),
    .enable(switch_valid),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_flit <= switch_flit;
  end

  assign load = switch_valid && port_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_vc <= 1'b0;
      out_head <= 1'b0;
      out_tail <= 1'b0;
      out_parity <= 1'b0;
    end else begin
      out_valid <= load;
      out_vc <= load && switch_vc;
      out_head <= load && switch_head;
      out_tail <= load && switch_tail;
      out_parity <= ^{load, load && switch_vc, load && switch_head, load && switch_tail};
    end
  end

endmodule
