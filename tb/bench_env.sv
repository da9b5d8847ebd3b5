// Testbench environment

package bench_env;
  import llc_pkg::*;
  import llc_reference::*;

  localparam int PORT_NONE = -1;

  // Variables that the test program sets and other processes read are marked public. Verilator
  // otherwise drops a store whose only readers are the methods of other classes.

  // ------------------------------------------------------------------
  // Run state

  longint cycle;
  int failures;
  bit checks_armed;
  bit verbose /* verilator public_flat_rw */;
  node_t tile_node;

  // Main reset as the tile sees it, and the cycle its pin last rose
  bit tile_in_reset;
  bit tile_reset_pin;
  longint tile_release_cycle;

  // Reset pins as the test program sets them, and the register request as driven
  logic main_reset_n /* verilator public_flat_rw */;
  logic port_reset_n /* verilator public_flat_rw */;
  logic [LINKS-1:0] neighbour_reset_n /* verilator public_flat_rw */;
  logic request_level;

  // Steps of the test program, a tenth of a period after each falling edge of each clock
  event tick;
  event register_tick;
  real period_ns;
  longint watchdog_cycles /* verilator public_flat_rw */;

  // Register accesses queued by the test program for the register port master
  bit register_write[$];
  logic [7:0] register_address[$];
  logic [31:0] register_data[$];
  int registers_submitted;
  int registers_finished;
  int register_accesses;
  logic [31:0] register_result [int];
  bit register_completed [int];

  // A write request held on the port regardless of its reset, to show that a port in reset takes none
  bit forced_request /* verilator public_flat_rw */;
  logic [7:0] forced_address /* verilator public_flat_rw */;
  logic [31:0] forced_data /* verilator public_flat_rw */;

  function automatic int submit_register(input bit write, input logic [7:0] address, input logic [31:0] data);
    register_write.push_back(write);
    register_address.push_back(address);
    register_data.push_back(data);
    registers_submitted++;
    return registers_submitted;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("MISMATCH at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(input string message);
    if (verbose) begin
      $display("[%0d] %s", cycle, message);
    end
  endfunction

  // ------------------------------------------------------------------
  // Mesh geometry

  function automatic int node_x(input node_t node);
    /* verilator no_inline_task */
    return int'(node[3:0]);
  endfunction

  function automatic int node_y(input node_t node);
    /* verilator no_inline_task */
    return int'(node[7:4]);
  endfunction

  function automatic node_t make_node(input int x, input int y);
    /* verilator no_inline_task */
    return {y[3:0], x[3:0]};
  endfunction

  function automatic string port_name(input int port);
    /* verilator no_inline_task */
    case (port)
      PORT_NORTH: return "north";
      PORT_SOUTH: return "south";
      PORT_EAST: return "east";
      PORT_WEST: return "west";
      PORT_LOCAL: return "local";
      default: return "none";
    endcase
  endfunction

  // Output port of an XY route from one node toward another
  function automatic int route(input node_t from, input node_t to);
    /* verilator no_inline_task */
    if (node_x(to) > node_x(from)) return PORT_EAST;
    if (node_x(to) < node_x(from)) return PORT_WEST;
    if (node_y(to) > node_y(from)) return PORT_NORTH;
    if (node_y(to) < node_y(from)) return PORT_SOUTH;
    return PORT_LOCAL;
  endfunction

  // Port of the tile on which a packet from source arrives, or none if it bypasses the tile
  function automatic int arrival_port(input node_t source, input node_t destination);
    int sx;
    int sy;
    int dx;
    int dy;
    int tx;
    int ty;
    sx = node_x(source);
    sy = node_y(source);
    dx = node_x(destination);
    dy = node_y(destination);
    tx = node_x(tile_node);
    ty = node_y(tile_node);

    // X leg along the source row
    if (ty == sy && tx != sx) begin
      if ((tx > sx && tx <= dx) || (tx < sx && tx >= dx)) begin
        return (tx > sx) ? PORT_WEST : PORT_EAST;
      end
    end

    // Y leg along the destination column
    if (tx == dx && ty != sy) begin
      if ((ty > sy && ty <= dy) || (ty < sy && ty >= dy)) begin
        return (ty > sy) ? PORT_SOUTH : PORT_NORTH;
      end
    end
    return PORT_NONE;
  endfunction

  // ------------------------------------------------------------------
  // Packets on the links

  // A packet as a sender puts it on a link. A malformed one can leave out the head bit of its first flit or
  // the tail bit of its last.
  class packet;
    flit_t flits[$];
    bit vc;
    int port;
    longint ready_cycle;
    longint sent_cycle[$];
    longint arrival_cycle[$];
    bit no_head;
    bit no_tail;

    function new();
      vc = 0;
      port = PORT_NONE;
      ready_cycle = 0;
      no_head = 0;
      no_tail = 0;
    endfunction

    function head_t head(output word_status_e status);
      return decode_head(flits[0], status);
    endfunction
  endclass

  // Packets waiting to enter the tile, per link and VC
  packet send_queue [LINKS][VCS][$];

  // ------------------------------------------------------------------
  // Neighbour behaviour

  // Hold a VC of a neighbour's input buffer full, which withholds its credits
  bit drain_hold [LINKS][VCS] /* verilator public_flat_rw */;

  // Let a neighbour free one entry of each VC in one cycle
  bit drain_both [LINKS] /* verilator public_flat_rw */;

  // Chance out of 100 that a neighbour leaves a buffered flit for a cycle
  int drain_stall_percent [LINKS] /* verilator public_flat_rw */;

  // Chance out of 100 that a neighbour leaves an idle cycle between flits it sends
  int send_gap_percent [LINKS] /* verilator public_flat_rw */;

  // Cycles from a credit on the link to the flit that uses it (3 as a tile, 1 at the earliest)
  int credit_use_delay [LINKS] /* verilator public_flat_rw */;

  // Fault on a neighbour's next credit cycle, where 1 and 2 flip credit bit 0 or 1 and 3 flips the parity
  int credit_fault [LINKS] /* verilator public_flat_rw */;

  // Drive junk flits regardless of credits or reset, to show that a tile in reset takes none
  bit push_junk [LINKS] /* verilator public_flat_rw */;

  // Register clock cycles that the register port master holds cfg_req after cfg_ack rises, and whether it has
  // seen cfg_ack rise for the access under way
  int request_hold_cycles /* verilator public_flat_rw */;
  bit request_acknowledged /* verilator public_flat_rw */;

  // Fault on a neighbour's next cycle, flipping bits of {parity, tail, head, vc, valid}
  logic [4:0] control_fault [LINKS] /* verilator public_flat_rw */;

  // Port stopped by an injected fault, and the cycle from which it must stay silent
  bit link_dead [LINKS] /* verilator public_flat_rw */;
  longint link_dead_cycle [LINKS] /* verilator public_flat_rw */;

  // Refill delay of the memory controllers, a hold on all refills, and faults for the next refills
  int refill_delay_min /* verilator public_flat_rw */;
  int refill_delay_max /* verilator public_flat_rw */;
  bit refill_hold /* verilator public_flat_rw */;
  flit_t refill_head_flips[$];
  line_t refill_line_flips[$];

  // Flips for the head of each refill that no other flips are named for, as a fault on the refill path makes
  flit_t refill_head_fault;

  // Refills to send first as a head and two segments, as a sender that breaks off a packet would
  int refill_short_count /* verilator public_flat_rw */;

  // Memory controller nodes that hold every read they receive, and serve them in order once released
  bit node_hold [node_t];

  // Refills of misses of each line that the memory controllers lose next, as a fault in the mesh would. The
  // refills of settle reads are not lost.
  int refill_lost [address_t];

  // First credit that each link returned after the tile's last reset, and its cycle
  longint first_credit_cycle [LINKS];
  logic [1:0] first_credit [LINKS];

  // Flits each neighbour took from the tile per VC, with the first and last cycle
  longint link_flits [LINKS][VCS];
  longint link_first [LINKS];
  longint link_last [LINKS];

  function automatic void reset_link_counts();
    for (int port = 0; port < LINKS; port++) begin
      link_flits[port][0] = 0;
      link_flits[port][1] = 0;
      link_first[port] = -1;
      link_last[port] = -1;
    end
  endfunction

  // Flits a cycle on one link, for one VC or (lane 2) both
  function automatic real link_rate(input int port, input int lane);
    longint count;
    count = (lane == 2) ? link_flits[port][0] + link_flits[port][1] : link_flits[port][lane];
    if (link_first[port] < 0 || link_last[port] <= link_first[port]) return 0.0;
    return real'(count) / real'(link_last[port] - link_first[port] + 1);
  endfunction

  function automatic void reset_knobs();
    refill_delay_min = 20;
    refill_delay_max = 20;
    refill_hold = 0;
    refill_head_flips.delete();
    refill_line_flips.delete();
    refill_head_fault = '0;
    refill_short_count = 0;
    refill_lost.delete();
    node_hold.delete();
    for (int port = 0; port < LINKS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        drain_hold[port][vc] = 0;
      end
      drain_stall_percent[port] = 0;
      drain_both[port] = 0;
      send_gap_percent[port] = 0;
      credit_use_delay[port] = 3;
      credit_fault[port] = 0;
      control_fault[port] = 5'b0;
      push_junk[port] = 0;
      link_dead[port] = 0;
      link_dead_cycle[port] = 0;
    end
  endfunction

  function automatic void clear_send_queues();
    for (int port = 0; port < LINKS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        send_queue[port][vc].delete();
      end
    end
  endfunction

  function automatic int pending_sends();
    pending_sends = 0;
    for (int port = 0; port < LINKS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        pending_sends += send_queue[port][vc].size();
      end
    end
  endfunction

  function automatic int random_percent();
    return int'($urandom_range(99, 0));
  endfunction

endpackage
