// Network interface receive side

module net_interface_receive
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // Router ejection
  input  logic [FLIT_WIDTH-1:0] eject_flit,
  input  logic eject_valid,
  input  logic eject_vc,
  input  logic eject_head,
  input  logic eject_tail,
  output logic [1:0] eject_credit,

  // Requests to the tag pipeline
  output logic request_valid,
  output logic request_writeback,
  output logic [LA_WIDTH-1:0] request_address,
  output logic [NODE_WIDTH-1:0] request_source,
  output logic [TXN_WIDTH-1:0] request_txn,
  output logic [CLASS_WIDTH-1:0] request_class,
  input  logic request_ready,

  // Refills to the tag pipeline
  output logic refill_valid,
  output logic [LA_WIDTH-1:0] refill_address,
  output logic [TXN_WIDTH-1:0] refill_txn,
  output logic refill_poison,
  input  logic refill_ready,

  // Collected lines and their release
  output logic [LINE_WIDTH-1:0] writeback_line,
  output logic writeback_poison,
  input  logic writeback_release,
  output logic [LINE_WIDTH-1:0] refill_line,
  input  logic refill_release,

  // Incoming lines to the segment checker
  output logic line_valid,
  output logic line_kind,
  output logic [LA_WIDTH-1:0] line_address,
  output logic [LINE_WIDTH-1:0] line_data,

  // Head errors
  output logic head_error_valid,
  output logic head_error_fatal,
  output logic head_error_word,
  output logic [31:0] head_error_address,
  output logic [7:0] head_error_syndrome
);

  localparam int POINTER_WIDTH = $clog2(EJECT_DEPTH);

  // Check every ejected flit as a head
  logic [1:0][CHECK_WIDTH-1:0] syndrome;
  logic [1:0] word_error;
  logic [1:0] word_uncorrectable;
  logic [FLIT_WIDTH-1:0] corrected;

  net_interface_correction u_head_check (
    .flit(eject_flit),
    .syndrome(syndrome),
    .error(word_error),
    .uncorrectable(word_uncorrectable),
    .corrected(corrected)
  );

  // Classify the arrival
  //
  // A head that cannot be corrected, or whose type or length does not
  // belong on its VC, is marked for discard with the rest of its packet up
  // to the tail. Discarded flits still pass through the FIFO, so that every
  // removal, and so every credit, stays one per VC per cycle.
  logic [1:0] arrival;
  logic [2:0] arrival_type;
  logic head_usable;
  logic [1:0] head_fits;
  logic [1:0] dropping;
  logic [1:0] arrival_discard;

  // Take nothing from the router while in reset
  assign arrival[0] = reset_n && eject_valid && !eject_vc;
  assign arrival[1] = reset_n && eject_valid && eject_vc;
  assign arrival_type = corrected[HEAD_TYPE_LSB +: 3];
  assign head_usable = !(|word_uncorrectable);

  assign head_fits[0] = head_usable && ((arrival_type == TYPE_READ && eject_tail) ||
                                        (arrival_type == TYPE_WRITEBACK && !eject_tail));
  assign head_fits[1] = head_usable && arrival_type == TYPE_REFILL && !eject_tail;

  for (genvar channel = 0; channel < 2; channel++) begin : g_drop
    assign arrival_discard[channel] = eject_head ? !head_fits[channel] : dropping[channel];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        dropping[channel] <= 1'b0;
      end else if (arrival[channel]) begin
        dropping[channel] <= arrival_discard[channel] && !eject_tail;
      end
    end
  end

  // Report head errors
  logic head_arrival;
  logic head_rejected;

  assign head_arrival = (arrival[0] || arrival[1]) && eject_head;
  assign head_rejected = eject_vc ? !head_fits[1] : !head_fits[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_error_valid <= 1'b0;
      head_error_fatal <= 1'b0;
    end else begin
      head_error_valid <= head_arrival && ((|word_error) || head_rejected);
      if (head_arrival) begin
        head_error_fatal <= head_rejected;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_arrival) begin
      head_error_address <= head_usable ? corrected[HEAD_LA_LSB +: 32] : eject_flit[HEAD_LA_LSB +: 32];
      head_error_word <= word_error[1] && !word_error[0];
      head_error_syndrome <= word_error[0] ? syndrome[0] : syndrome[1];
    end
  end

  // Eject FIFOs
  //
  // Heads are stored corrected and segments as they came. An arrival is
  // written into the entry under the write pointer whether or not it is
  // taken at once, so that the entry clock enable depends on the eject
  // register alone. When a FIFO is empty its arrival is also its output,
  // but a head only when its syndrome is zero: the decisions of that cycle
  // then use the raw bits, and none of them waits for the corrector. A head
  // with an error is handled from the FIFO in the next cycle.
  logic arrival_clean;
  logic [2:0] raw_type;
  logic [1:0] raw_fits;
  logic [1:0] pop;
  logic [1:0] fifo_empty;
  logic [1:0] front_valid;
  logic [1:0] front_head;
  logic [1:0] front_discard;
  logic [1:0][FLIT_WIDTH-1:0] front_flit;

  assign arrival_clean = !(|word_error);
  assign raw_type = eject_flit[HEAD_TYPE_LSB +: 3];
  assign raw_fits[0] = (raw_type == TYPE_READ && eject_tail) || (raw_type == TYPE_WRITEBACK && !eject_tail);
  assign raw_fits[1] = raw_type == TYPE_REFILL && !eject_tail;

  for (genvar channel = 0; channel < 2; channel++) begin : g_fifo
    logic [EJECT_DEPTH-1:0][FLIT_WIDTH-1:0] entry_flit;
    logic [EJECT_DEPTH-1:0] entry_head;
    logic [EJECT_DEPTH-1:0] entry_discard;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [EJECT_COUNT_WIDTH-1:0] count;
    logic push;

    for (genvar entry = 0; entry < EJECT_DEPTH; entry++) begin : g_entry
      logic entry_clock;
      logic [FLIT_WIDTH-1:0] stored_flit;
      logic stored_head;
      logic stored_discard;

      clock_gate u_gate (
        .clk(clk),
        .enable(arrival[channel] && write_pointer == POINTER_WIDTH'(entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored_flit <= eject_head ? corrected : eject_flit;
        stored_head <= eject_head;
        stored_discard <= arrival_discard[channel];
      end

      assign entry_flit[entry] = stored_flit;
      assign entry_head[entry] = stored_head;
      assign entry_discard[entry] = stored_discard;
    end

    assign fifo_empty[channel] = count == '0;
    assign front_valid[channel] = !fifo_empty[channel] || (arrival[channel] && (!eject_head || arrival_clean));
    assign front_head[channel] = fifo_empty[channel] ? eject_head : entry_head[read_pointer];
    assign front_discard[channel] = fifo_empty[channel] ? (eject_head ? !raw_fits[channel] : dropping[channel]) :
                                    entry_discard[read_pointer];
    assign front_flit[channel] = fifo_empty[channel] ? eject_flit : entry_flit[read_pointer];

    assign push = arrival[channel] && !(fifo_empty[channel] && pop[channel]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer == POINTER_WIDTH'(EJECT_DEPTH - 1) ? '0 : write_pointer + 1'b1;
        end
        if (pop[channel] && !fifo_empty[channel]) begin
          read_pointer <= read_pointer == POINTER_WIDTH'(EJECT_DEPTH - 1) ? '0 : read_pointer + 1'b1;
        end
        count <= count + EJECT_COUNT_WIDTH'(push) - EJECT_COUNT_WIDTH'(pop[channel] && !fifo_empty[channel]);
      end
    end
  end

  // Return one credit for each flit removed, in the cycle of its removal
  assign eject_credit = pop;

  // Writeback collection

  typedef enum logic [1:0] {
    COLLECT_IDLE,
    COLLECT_MOVING,
    COLLECT_OFFERED,
    COLLECT_HELD
  } collect_state;

  collect_state writeback_state;
  logic [1:0] writeback_segment;
  logic [LA_WIDTH-1:0] writeback_address;
  logic [NODE_WIDTH-1:0] writeback_source;
  logic [TXN_WIDTH-1:0] writeback_txn;
  logic [CLASS_WIDTH-1:0] writeback_class;

  logic [2:0] front_type;
  logic front_segment;
  logic front_read;
  logic front_writeback;
  logic reads_open;
  logic offer_writeback;
  logic writeback_start;
  logic writeback_move;
  logic writeback_complete;
  logic writeback_abandon;

  assign front_type = front_flit[0][HEAD_TYPE_LSB +: 3];
  assign front_segment = front_valid[0] && !front_head[0] && !front_discard[0];
  assign front_read = front_valid[0] && front_head[0] && !front_discard[0] && front_type == TYPE_READ;
  assign front_writeback = front_valid[0] && front_head[0] && !front_discard[0] && front_type == TYPE_WRITEBACK;

  // Offer the front read, which is either stored corrected or a clean
  // arrival, so the tag address comes from raw eject bits at worst
  assign reads_open = writeback_state == COLLECT_IDLE || writeback_state == COLLECT_HELD;
  assign offer_writeback = writeback_state == COLLECT_OFFERED;

  assign request_valid = offer_writeback || (reads_open && front_read);
  assign request_writeback = offer_writeback;
  assign request_address = offer_writeback ? writeback_address : front_flit[0][HEAD_LA_LSB +: LA_WIDTH];
  assign request_source = offer_writeback ? writeback_source : front_flit[0][HEAD_SOURCE_LSB +: NODE_WIDTH];
  assign request_txn = offer_writeback ? writeback_txn : front_flit[0][HEAD_TXN_LSB +: TXN_WIDTH];
  assign request_class = offer_writeback ? writeback_class : front_flit[0][HEAD_CLASS_LSB +: CLASS_WIDTH];

  assign writeback_start = front_writeback && writeback_state == COLLECT_IDLE;
  assign writeback_move = front_segment && writeback_state == COLLECT_MOVING;
  assign writeback_complete = writeback_move && writeback_segment == 2'd3;

  // Give up a writeback whose packet ended early, so that VC0 keeps moving
  assign writeback_abandon = front_valid[0] && front_head[0] && writeback_state == COLLECT_MOVING;

  always_comb begin
    pop[0] = 1'b0;
    if (front_valid[0]) begin
      if (front_discard[0]) begin
        pop[0] = 1'b1;
      end else if (front_head[0]) begin
        pop[0] = (front_read && reads_open && request_ready) || writeback_start;
      end else begin
        pop[0] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writeback_state <= COLLECT_IDLE;
      writeback_segment <= '0;
    end else begin
      case (writeback_state)
        COLLECT_IDLE: begin
          if (writeback_start) begin
            writeback_state <= COLLECT_MOVING;
            writeback_segment <= '0;
          end
        end
        COLLECT_MOVING: begin
          if (writeback_abandon) begin
            writeback_state <= COLLECT_IDLE;
          end else if (writeback_move) begin
            writeback_segment <= writeback_segment + 1'b1;
            if (writeback_complete) begin
              writeback_state <= COLLECT_OFFERED;
            end
          end
        end
        COLLECT_OFFERED: begin
          if (request_ready) begin
            writeback_state <= COLLECT_HELD;
          end
        end
        default: begin
          if (writeback_release) begin
            writeback_state <= COLLECT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_start) begin
      writeback_address <= front_flit[0][HEAD_LA_LSB +: LA_WIDTH];
      writeback_source <= front_flit[0][HEAD_SOURCE_LSB +: NODE_WIDTH];
      writeback_txn <= front_flit[0][HEAD_TXN_LSB +: TXN_WIDTH];
      writeback_class <= front_flit[0][HEAD_CLASS_LSB +: CLASS_WIDTH];
      writeback_poison <= front_flit[0][HEAD_POISON_BIT];
    end
  end

  // Refill collection

  collect_state refill_state;
  logic [1:0] refill_segment;
  logic refill_start;
  logic refill_move;
  logic refill_complete;
  logic refill_abandon;

  assign refill_start = front_valid[1] && front_head[1] && !front_discard[1] && refill_state == COLLECT_IDLE;
  assign refill_move = front_valid[1] && !front_head[1] && !front_discard[1] && refill_state == COLLECT_MOVING;
  assign refill_complete = refill_move && refill_segment == 2'd3;
  assign refill_abandon = front_valid[1] && front_head[1] && refill_state == COLLECT_MOVING;

  always_comb begin
    pop[1] = 1'b0;
    if (front_valid[1]) begin
      pop[1] = front_discard[1] || !front_head[1] || refill_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_state <= COLLECT_IDLE;
      refill_segment <= '0;
    end else begin
      case (refill_state)
        COLLECT_IDLE: begin
          if (refill_start) begin
            refill_state <= COLLECT_MOVING;
            refill_segment <= '0;
          end
        end
        COLLECT_MOVING: begin
          if (refill_abandon) begin
            refill_state <= COLLECT_IDLE;
          end else if (refill_move) begin
            refill_segment <= refill_segment + 1'b1;
            if (refill_complete) begin
              refill_state <= COLLECT_OFFERED;
            end
          end
        end
        COLLECT_OFFERED: begin
          if (refill_ready) begin
            refill_state <= COLLECT_HELD;
          end
        end
        default: begin
          if (refill_release) begin
            refill_state <= COLLECT_IDLE;
          end
        end
      endcase
    end
  end

  assign refill_valid = refill_state == COLLECT_OFFERED;

  always_ff @(posedge clk) begin
    if (refill_start) begin
      refill_address <= front_flit[1][HEAD_LA_LSB +: LA_WIDTH];
      refill_txn <= front_flit[1][HEAD_TXN_LSB +: TXN_WIDTH];
      refill_poison <= front_flit[1][HEAD_POISON_BIT];
    end
  end

  // Move segments into their line buffers, one gated clock per segment
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic writeback_clock;
    logic refill_clock;
    logic [FLIT_WIDTH-1:0] writeback_stored;
    logic [FLIT_WIDTH-1:0] refill_stored;

    clock_gate u_writeback_gate (
      .clk(clk),
      .enable(writeback_move && writeback_segment == 2'(segment)),
      .test_enable(scan_en),
      .gated_clk(writeback_clock)
    );

    clock_gate u_refill_gate (
      .clk(clk),
      .enable(refill_move && refill_segment == 2'(segment)),
      .test_enable(scan_en),
      .gated_clk(refill_clock)
    );

    always_ff @(posedge writeback_clock) begin
      writeback_stored <= front_flit[0];
    end

    always_ff @(posedge refill_clock) begin
      refill_stored <= front_flit[1];
    end

    assign writeback_line[FLIT_WIDTH*segment +: FLIT_WIDTH] = writeback_stored;
    assign refill_line[FLIT_WIDTH*segment +: FLIT_WIDTH] = refill_stored;
  end

  // Show each complete line to the segment checker, a refill first when
  // both complete in one cycle
  logic writeback_line_late;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid <= 1'b0;
      line_kind <= LINE_WRITEBACK;
      writeback_line_late <= 1'b0;
    end else begin
      line_valid <= refill_complete || writeback_complete || writeback_line_late;
      line_kind <= refill_complete ? LINE_REFILL : LINE_WRITEBACK;
      writeback_line_late <= refill_complete && writeback_complete;
    end
  end

  assign line_address = line_kind == LINE_REFILL ? refill_address : writeback_address;
  assign line_data = line_kind == LINE_REFILL ? refill_line : writeback_line;

endmodule
