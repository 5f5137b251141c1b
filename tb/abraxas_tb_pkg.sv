package abraxas_tb_pkg;
  import abraxas_model_pkg::*;

  // xorshift generator, so that a run repeats from its seed
  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // inclusive range
    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // one frame as the front end sends it, with the faults put into it and
  // what the block is expected to make of it
  class frame_plan;
    frame_data data;
    realtime start_time;
    int idle_after;
    int words;
    int drop_marker_lane;
    int extra_marker_lane;
    int extra_marker_word;
    int burst_lane;
    int burst_word;
    int event_lane;
    int event_word;
    int reset_lane;
    real reset_delay;
    int slot;
    int repeat_index;
    int firing;
    int taken;
    int restarts;
    int overflows;
    int marker_errors;
    bit [31:0] counts;
    bit modelled;
    int lanes_started;
    int lanes_done;
    realtime first_time;
    realtime last_time;

    function new(frame_data data);
      this.data = data;
      start_time = 0;
      idle_after = 1;
      words = 256;
      drop_marker_lane = -1;
      extra_marker_lane = -1;
      extra_marker_word = 0;
      burst_lane = -1;
      burst_word = 0;
      event_lane = -1;
      event_word = 0;
      reset_lane = -1;
      reset_delay = 0;
      slot = -1;
      repeat_index = -1;
      firing = -1;
      taken = 1;
      restarts = 0;
      overflows = 0;
      marker_errors = 0;
      counts = 0;
      modelled = 0;
      lanes_started = 0;
      lanes_done = 0;
      first_time = 0;
      last_time = 0;
    endfunction
  endclass

endpackage
