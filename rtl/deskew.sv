module deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             acq_run,
  input  logic [7:0]       avg_count,

  input  logic             fire_event,
  input  logic             fire_first,
  input  logic [8:0]       fire_slot,
  input  logic             window_running,
  input  logic             start_pending,

  input  logic [3:0]       head_valid,
  input  logic [3:0][24:0] head_data,
  output logic [3:0]       pop,
  input  logic [3:0]       overflow_event,
  input  logic [3:0]       rebase_event,

  input  logic             gain_ready,
  output logic             step_valid,
  output logic [1:0]       step_channel,
  output logic [6:0]       step_index,
  output logic             step_frame_first,
  output logic             step_set_first,
  output logic             step_set_last,
  output logic             step_buffer,
  output logic [3:0][11:0] step_sample,

  input  logic             compress_busy,
  output logic             claim,
  output logic             claim_buffer,
  output logic [8:0]       claim_slot,
  output logic             claim_fired,
  output logic [31:0]      set_number,
  output logic [15:0]      restarts,
  output logic [15:0]      dropped_sets,
  output logic [15:0]      overflows,
  output logic [15:0]      marker_errors,
  output logic [15:0]      not_ready_max,
  output logic [31:0]      fire_latency,

  output logic             acq_active,
  output logic             restart_event,
  output logic             drop_event,
  output logic             marker_error_event,
  output logic             overflow_any_event,
  output logic             skip_event,
  output logic             break_event
);

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [2:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {14'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic             run_q;
  logic             frame_pop_q;
  logic             word_full_q;
  logic             word_half_q;
  logic [7:0]       word_index_q;
  logic [3:0][23:0] word_q;
  logic [5:0]       hold_timer_q;
  logic [7:0]       frame_count_q;
  logic [7:0]       set_length_q;
  logic             buffer_q;
  logic [15:0]      frame_not_ready_q;
  logic [5:0]       drain_q;

  logic             step_valid_q;
  logic [1:0]       step_channel_q;
  logic [6:0]       step_index_q;
  logic             step_frame_first_q;
  logic             step_set_first_q;
  logic             step_set_last_q;
  logic             step_buffer_q;
  logic [3:0][11:0] step_sample_q;

  logic             claim_q;
  logic [31:0]      set_number_q;
  logic [15:0]      restarts_q;
  logic [15:0]      dropped_sets_q;
  logic [15:0]      overflows_q;
  logic [15:0]      marker_errors_q;
  logic [15:0]      not_ready_max_q;
  logic             acq_active_q;
  logic             restart_event_q;
  logic             drop_event_q;
  logic             marker_error_event_q;
  logic             overflow_any_event_q;

  logic [8:0]       tag_slot_q;
  logic             tag_first_q;
  logic [7:0]       grid_count_q;
  logic             fresh_q;
  logic [1:0]       firings_q;
  logic             chain_q;
  logic             chain_fired_q;
  logic [8:0]       set_slot_q;
  logic             set_fired_q;
  logic             skip_q;
  logic             skip_event_q;
  logic             break_event_q;
  logic [15:0]      since_fire_q;
  logic [15:0]      latency_min_q;
  logic [15:0]      latency_max_q;

  // heads
  logic [3:0] marker;
  logic       all_valid;
  logic       all_marker;
  logic       partial_marker;

  for (genvar lane = 0; lane < 4; lane++) begin : g_marker
    assign marker[lane] = head_valid[lane] && head_data[lane][24];
  end

  assign all_valid      = &head_valid;
  assign all_marker     = &marker;
  assign partial_marker = |marker && !all_marker;

  // step issue from the word register
  logic issue;
  logic word_free;
  logic first_issue;
  logic last_issue;

  assign issue       = word_full_q && gain_ready;
  assign word_free   = !word_full_q || (word_half_q && issue);
  assign first_issue = issue && !word_half_q && word_index_q == 8'd0;
  assign last_issue  = issue && word_half_q && word_index_q == 8'd255;

  // alignment and frame decisions
  logic run_start;
  logic searching;
  logic counting;
  logic timeout;
  logic frame_start;
  logic frame_pop;
  logic marker_error;
  logic overflow_any;
  logic restart;
  logic [2:0] overflow_lanes;

  assign run_start    = acq_run && !run_q;
  assign searching    = acq_run && !frame_pop_q;
  assign counting     = acq_run || frame_pop_q || word_full_q;
  assign timeout      = searching && partial_marker && hold_timer_q == 6'd63;
  assign frame_start  = searching && !run_start && !restart_event_q && all_marker && gain_ready && !word_full_q;
  assign frame_pop    = frame_pop_q && all_valid && word_free && !(|marker);
  assign marker_error = frame_pop_q && all_valid && word_free && |marker;
  assign overflow_any = |overflow_event;
  assign restart      = counting && (overflow_any || |rebase_event || marker_error || timeout);

  assign overflow_lanes = {2'b00, overflow_event[0]} + {2'b00, overflow_event[1]}
                        + {2'b00, overflow_event[2]} + {2'b00, overflow_event[3]};

  always_comb begin
    if (frame_pop_q) begin
      pop = {4{frame_pop}};
    end else if (!acq_run) begin
      pop = head_valid;
    end else if (frame_start) begin
      pop = 4'b1111;
    end else if (timeout) begin
      pop = head_valid;
    end else begin
      pop = head_valid & ~marker;
    end
  end

  // set decision at a frame start
  logic fired;
  logic same_slot;
  logic single;
  logic continues;
  logic begins;
  logic in_set;
  logic add;
  logic start_set;
  logic skip;
  logic set_last;

  assign fired     = firings_q != 2'd0;
  assign same_slot = tag_slot_q == set_slot_q;
  assign single    = avg_count <= 8'd1;
  assign continues = chain_q && (fired ? chain_fired_q && firings_q == 2'd1 && (!tag_first_q || same_slot) : !chain_fired_q);
  assign begins    = !fired || tag_first_q || single;
  assign in_set    = frame_count_q != 8'd0;
  assign add       = in_set && continues;
  assign start_set = !add && (continues || begins);
  assign skip      = !add && !start_set;
  assign set_last  = add ? {1'b0, frame_count_q} + 9'd1 >= {1'b0, set_length_q} : single;

  // frame state and word register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q        <= 1'b0;
      frame_pop_q  <= 1'b0;
      word_full_q  <= 1'b0;
      word_half_q  <= 1'b0;
      word_index_q <= '0;
      hold_timer_q <= '0;
    end else begin
      run_q <= acq_run;

      if (searching && partial_marker) begin
        hold_timer_q <= hold_timer_q + 6'd1;
      end else begin
        hold_timer_q <= '0;
      end

      if (issue) begin
        word_half_q <= !word_half_q;
        if (word_half_q) begin
          word_full_q <= 1'b0;
        end
      end

      // a skipped frame is popped and checked but never fills the word register
      if (frame_start) begin
        frame_pop_q  <= 1'b1;
        word_full_q  <= !skip;
        word_half_q  <= 1'b0;
        word_index_q <= '0;
      end else if (frame_pop) begin
        word_full_q  <= !skip_q;
        word_half_q  <= 1'b0;
        word_index_q <= word_index_q + 8'd1;
        if (word_index_q == 8'd254) begin
          frame_pop_q <= 1'b0;
        end
      end

      // abandon the frame on any restart and on a new run
      if (restart || run_start) begin
        frame_pop_q <= 1'b0;
        word_full_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start || frame_pop) begin
      for (int lane = 0; lane < 4; lane++) begin
        word_q[lane] <= head_data[lane][23:0];
      end
    end
  end

  // steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q       <= 1'b0;
      step_channel_q     <= '0;
      step_index_q       <= '0;
      step_frame_first_q <= 1'b0;
      step_set_first_q   <= 1'b0;
      step_set_last_q    <= 1'b0;
      step_buffer_q      <= 1'b0;
    end else begin
      step_valid_q <= issue;
      if (issue) begin
        step_channel_q     <= {word_index_q[0], word_half_q};
        step_index_q       <= word_index_q[7:1];
        step_frame_first_q <= !word_half_q && word_index_q == 8'd0;
      end
      if (frame_start) begin
        step_set_first_q <= start_set;
        step_set_last_q  <= set_last;
        step_buffer_q    <= buffer_q;
      end
    end
  end

  // samples load every cycle and are qualified by step_valid
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      step_sample_q[lane] <= word_half_q ? word_q[lane][23:12] : word_q[lane][11:0];
    end
  end

  // averaging sets
  logic set_complete;

  assign set_complete = last_issue && step_set_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q  <= '0;
      set_length_q   <= '0;
      buffer_q       <= 1'b0;
      claim_q        <= 1'b0;
      drop_event_q   <= 1'b0;
      set_number_q   <= '0;
      dropped_sets_q <= '0;
    end else if (run_start) begin
      // the buffer select is kept, because compression may still hold the
      // other buffer from the run before
      frame_count_q  <= '0;
      claim_q        <= 1'b0;
      drop_event_q   <= 1'b0;
      set_number_q   <= '0;
      dropped_sets_q <= '0;
    end else begin
      if (frame_start && start_set) begin
        set_length_q <= (avg_count == 8'd0) ? 8'd1 : avg_count;
      end

      if (frame_start && !add) begin
        frame_count_q <= '0;
      end
      if (last_issue) begin
        frame_count_q <= step_set_last_q ? 8'd0 : frame_count_q + 8'd1;
      end
      if (restart || !counting) begin
        frame_count_q <= '0;
      end

      claim_q      <= set_complete && !compress_busy;
      drop_event_q <= set_complete && compress_busy;
      if (set_complete && !compress_busy) begin
        buffer_q <= !buffer_q;
      end
      if (set_complete && compress_busy) begin
        dropped_sets_q <= saturating_add(dropped_sets_q, 3'd1);
      end

      if (claim_q || drop_event_q) begin
        set_number_q <= set_number_q + 32'd1;
      end
    end
  end

  // set boundaries of the firings
  logic boundary;

  assign boundary = fire_first && fire_slot != tag_slot_q || grid_count_q <= 8'd1 || fresh_q;

  // grid_count_q counts down the firings to the next boundary, and a slot that
  // follows itself carries it into its next pass; fresh_q marks a sequencer
  // start whose first firing has not come yet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_count_q <= '0;
      fresh_q      <= 1'b0;
    end else begin
      if (fire_event) begin
        grid_count_q <= boundary ? avg_count : grid_count_q - 8'd1;
      end
      fresh_q <= start_pending || fresh_q && !fire_event;
    end
  end

  // slot tags; tag_first_q keeps its name from release 2.1 and now marks a
  // firing at a set boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_slot_q  <= '0;
      tag_first_q <= 1'b0;
      firings_q   <= '0;
    end else begin
      if (fire_event) begin
        tag_slot_q  <= fire_slot;
        tag_first_q <= boundary;
      end

      // The firing of a receive window that runs at the run start counts
      // twice, so that its frame is never taken as one without firing. The
      // first firing after a sequencer start counts twice as well, so that its
      // frame never continues a set from before the stop.
      if (run_start) begin
        firings_q <= window_running ? 2'd2 : 2'd0;
      end else if (frame_start) begin
        firings_q <= {fire_event && fresh_q, fire_event && !fresh_q};
      end else if (fire_event && fresh_q) begin
        firings_q <= 2'd2;
      end else if (fire_event && firings_q != 2'd2) begin
        firings_q <= firings_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_q       <= 1'b0;
      chain_fired_q <= 1'b0;
      set_slot_q    <= '0;
      set_fired_q   <= 1'b0;
      skip_q        <= 1'b0;
      skip_event_q  <= 1'b0;
      break_event_q <= 1'b0;
    end else begin
      skip_event_q  <= frame_start && skip;
      break_event_q <= frame_start && in_set && !continues;

      if (frame_start) begin
        chain_q       <= !skip;
        chain_fired_q <= fired;
        skip_q        <= skip;
      end
      if (restart || run_start) begin
        chain_q <= 1'b0;
      end

      if (frame_start && start_set) begin
        set_slot_q  <= fired ? tag_slot_q : 9'd0;
        set_fired_q <= fired;
      end
    end
  end

  // latency from a firing to the frame that sees it alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_fire_q  <= '0;
      latency_min_q <= 16'hFFFF;
      latency_max_q <= '0;
    end else begin
      if (fire_event) begin
        since_fire_q <= 16'd1;
      end else if (since_fire_q != 16'hFFFF) begin
        since_fire_q <= since_fire_q + 16'd1;
      end

      if (run_start) begin
        latency_min_q <= 16'hFFFF;
        latency_max_q <= '0;
      end else if (frame_start && firings_q == 2'd1) begin
        if (since_fire_q < latency_min_q) begin
          latency_min_q <= since_fire_q;
        end
        if (since_fire_q > latency_max_q) begin
          latency_max_q <= since_fire_q;
        end
      end
    end
  end

  // input not ready inside a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_not_ready_q <= '0;
      not_ready_max_q   <= '0;
    end else if (run_start) begin
      frame_not_ready_q <= '0;
      not_ready_max_q   <= '0;
    end else begin
      if (first_issue) begin
        frame_not_ready_q <= '0;
      end else if ((frame_pop_q || word_full_q) && !gain_ready) begin
        frame_not_ready_q <= saturating_add(frame_not_ready_q, 3'd1);
      end
      if (last_issue) begin
        if (step_set_first_q || frame_not_ready_q > not_ready_max_q) begin
          not_ready_max_q <= frame_not_ready_q;
        end
      end
    end
  end

  // error counters and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarts_q           <= '0;
      overflows_q          <= '0;
      marker_errors_q      <= '0;
      restart_event_q      <= 1'b0;
      marker_error_event_q <= 1'b0;
      overflow_any_event_q <= 1'b0;
    end else if (run_start) begin
      restarts_q           <= '0;
      overflows_q          <= '0;
      marker_errors_q      <= '0;
      restart_event_q      <= 1'b0;
      marker_error_event_q <= 1'b0;
      overflow_any_event_q <= 1'b0;
    end else begin
      restart_event_q      <= restart;
      marker_error_event_q <= marker_error;
      overflow_any_event_q <= counting && overflow_any;
      if (restart) begin
        restarts_q <= saturating_add(restarts_q, 3'd1);
      end
      if (counting && overflow_any) begin
        overflows_q <= saturating_add(overflows_q, overflow_lanes);
      end
      if (marker_error) begin
        marker_errors_q <= saturating_add(marker_errors_q, 3'd1);
      end
    end
  end

  // activity, with a tail for the filter pipelines to drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q      <= '0;
      acq_active_q <= 1'b0;
    end else begin
      if (issue) begin
        drain_q <= 6'd32;
      end else if (drain_q != 6'd0) begin
        drain_q <= drain_q - 6'd1;
      end
      acq_active_q <= acq_run || frame_pop_q || word_full_q || drain_q != 6'd0 || compress_busy;
    end
  end

  // A frame that starts in the cycle of claim loads set_slot_q at the edge at
  // which the record latches it, so the record still takes the completed set.
  assign step_valid         = step_valid_q;
  assign step_channel       = step_channel_q;
  assign step_index         = step_index_q;
  assign step_frame_first   = step_frame_first_q;
  assign step_set_first     = step_set_first_q;
  assign step_set_last      = step_set_last_q;
  assign step_buffer        = step_buffer_q;
  assign step_sample        = step_sample_q;
  assign claim              = claim_q;
  assign claim_buffer       = step_buffer_q;
  assign claim_slot         = set_slot_q;
  assign claim_fired        = set_fired_q;
  assign set_number         = set_number_q;
  assign restarts           = restarts_q;
  assign dropped_sets       = dropped_sets_q;
  assign overflows          = overflows_q;
  assign marker_errors      = marker_errors_q;
  assign not_ready_max      = not_ready_max_q;
  assign fire_latency       = {latency_max_q, latency_min_q};
  assign acq_active         = acq_active_q;
  assign restart_event      = restart_event_q;
  assign drop_event         = drop_event_q;
  assign marker_error_event = marker_error_event_q;
  assign overflow_any_event = overflow_any_event_q;
  assign skip_event         = skip_event_q;
  assign break_event        = break_event_q;

endmodule
