// Line between the two engines of the pair testbench, one queue for each receiving side
package pair_line_pkg;

  typedef logic [287:0] link_beat_t;

  localparam realtime BEAT_NS = 8.0;

  typedef struct {
    link_beat_t beat;
    realtime    arrival;
    int         generation;
  } line_beat_t;

  // Line setup
  int delay_beats = 12;
  int far_side[2] = '{1, 0};
  bit cut = 1'b0;

  // Beats on their way to each side
  line_beat_t line[2][$];

  // Reset generation of each sender, stepped when its last tx reset is released. A RESYNC
  // that reaches a side with the sender's current generation belongs to the new round.
  int generation[2] = '{0, 0};
  bit new_resync_in[2] = '{1'b0, 1'b0};
  realtime new_resync_at[2] = '{0.0, 0.0};

  function automatic bit is_resync(link_beat_t beat);
    return beat[8] && beat[7:0] == 8'hF7;
  endfunction

  // A beat is due half a beat early, so that it is taken at the rx edge exactly delay_beats
  // beats after the one that would take it on a line of zero length
  function automatic void send(int side, link_beat_t beat, realtime sent);
    line_beat_t entry;
    if (cut) return;
    entry.beat = beat;
    entry.arrival = sent + delay_beats * BEAT_NS - BEAT_NS / 2.0;
    entry.generation = generation[side];
    line[far_side[side]].push_back(entry);
  endfunction

  // The beat for one rx edge, all zero while nothing has arrived
  function automatic link_beat_t receive(int side, realtime rx_edge);
    line_beat_t entry;
    if (line[side].size() == 0 || line[side][0].arrival > rx_edge) return '0;
    entry = line[side].pop_front();
    if (is_resync(entry.beat) && entry.generation == generation[far_side[side]] && !new_resync_in[side]) begin
      new_resync_in[side] = 1'b1;
      new_resync_at[side] = rx_edge;
    end
    return entry.beat;
  endfunction

  // Cut or rejoin the line, dropping whatever is on it
  function automatic void set_cut(bit value);
    cut = value;
    line[0].delete();
    line[1].delete();
  endfunction

  function automatic void step_generation(int side);
    generation[side]++;
    new_resync_in[far_side[side]] = 1'b0;
  endfunction

endpackage
