module record (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        decimation,
  input  logic [4:0]        ascan_shift,
  input  logic [6:0]        peak_start,
  input  logic [6:0]        peak_end,
  input  logic [6:0]        tof_start,
  input  logic [6:0]        tof_end,
  input  logic [31:0]       tof_threshold,

  input  logic              claim,
  input  logic              claim_buffer,
  input  logic [8:0]        claim_slot,
  input  logic              claim_fired,
  input  logic [31:0]       set_number,
  input  logic [15:0]       restarts,
  input  logic [15:0]       dropped_sets,
  input  logic [15:0]       overflows,
  input  logic [15:0]       marker_errors,
  input  logic [15:0]       not_ready_max,
  input  logic              set_done,
  output logic              compress_busy,

  output logic              read_en,
  output logic              read_buffer,
  output logic [8:0]        read_addr,

  output logic              slice_valid,
  output logic [6:0]        slice_index,
  output logic [1:0]        slice_channel,
  output logic              slice_group_first,
  output logic              slice_group_last,
  output logic              slice_pass_first,
  output logic [1:0]        slice_decimation,
  output logic [4:0]        slice_ascan_shift,
  output logic [6:0]        slice_peak_start,
  output logic [6:0]        slice_peak_end,
  output logic [6:0]        slice_tof_start,
  output logic [6:0]        slice_tof_end,
  output logic [31:0]       slice_tof_threshold,

  input  logic              ascan_valid,
  input  logic [3:0][63:0]  ascan_value,
  input  logic [3:0][127:0] peak_magnitude,
  input  logic [3:0][27:0]  peak_index,
  input  logic [3:0][27:0]  tof_index,
  input  logic [3:0][3:0]   tof_found,

  output logic              record_event,
  output logic [31:0]       res_data,
  output logic              res_valid,
  output logic              res_last,
  input  logic              res_ready,
  input  logic              scan_en
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    CLAIMED = 3'd1,
    HEADER  = 3'd2,
    READ    = 3'd3,
    TAIL    = 3'd4,
    GATES   = 3'd5,
    FINISH  = 3'd6
  } pass_state_t;

  pass_state_t state_q;

  assign compress_busy = state_q != IDLE;

  // header fields, taken at the claim
  logic [31:0] set_number_q;
  logic [31:0] counters_q;
  logic [15:0] not_ready_max_q;
  logic [8:0]  slot_q;
  logic        fired_q;

  always_ff @(posedge clk) begin
    if (claim) begin
      read_buffer     <= claim_buffer;
      set_number_q    <= set_number;
      counters_q      <= {marker_errors[7:0], overflows[7:0], dropped_sets[7:0], restarts[7:0]};
      not_ready_max_q <= not_ready_max;
      slot_q          <= claim_slot;
      fired_q         <= claim_fired;
    end
  end

  // settings, shadowed at the pass start
  logic pass_start;

  assign pass_start = set_done & (state_q == CLAIMED);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      slice_decimation    <= decimation;
      slice_ascan_shift   <= ascan_shift;
      slice_peak_start    <= peak_start;
      slice_peak_end      <= peak_end;
      slice_tof_start     <= tof_start;
      slice_tof_end       <= tof_end;
      slice_tof_threshold <= tof_threshold;
    end
  end

  // result memory space
  // fill counts the words written or reserved in the result memory and not
  // yet read out. A group reserves its eight words before its first read, so
  // the merge buffer always drains at one word per cycle.
  logic [9:0] fill_q;
  logic       room_word;
  logic       room_group;
  logic       result_read;

  assign room_word  = fill_q < 10'd512;
  assign room_group = fill_q <= 10'd504;

  // averaging buffer reads
  logic [8:0] read_next;
  logic [6:0] group_mask;
  logic       group_boundary;
  logic [2:0] spacing_q;
  logic       read_issue;
  logic       group_start;

  assign read_next      = read_addr + {8'd0, read_en};
  assign group_mask     = {4'd0, slice_decimation == 2'd3, slice_decimation >= 2'd2, slice_decimation != 2'd0};
  assign group_boundary = (read_next[1:0] == 2'd0) & ((read_next[8:2] & group_mask) == 7'd0);
  assign read_issue     = (state_q == READ) & (~group_boundary | (room_group & (spacing_q == 3'd0)));
  assign group_start    = read_issue & group_boundary;

  // At decimation 1 a group is read in four cycles but takes eight to write,
  // so group starts are held eight cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_q <= '0;
    end else if (group_start) begin
      spacing_q <= 3'd7;
    end else if (spacing_q != 3'd0) begin
      spacing_q <= spacing_q - 3'd1;
    end
  end

  // Registers at macro inputs take a synchronous reset, so that the
  // asynchronous assertion of rst_n cannot move them inside the hold window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en   <= 1'b0;
      read_addr <= '0;
    end else begin
      read_en   <= read_issue;
      read_addr <= read_next;
    end
  end

  // slice control, aligned to the read data
  logic       fetch_valid_q;
  logic [8:0] fetch_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      slice_valid   <= 1'b0;
    end else begin
      fetch_valid_q <= read_en;
      slice_valid   <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_addr_q      <= read_addr;
    slice_index       <= fetch_addr_q[8:2];
    slice_channel     <= fetch_addr_q[1:0];
    slice_group_first <= (fetch_addr_q[8:2] & group_mask) == 7'd0;
    slice_group_last  <= (fetch_addr_q[8:2] & group_mask) == group_mask;
    slice_pass_first  <= fetch_addr_q[8:2] == 7'd0;
  end

  // merge buffer
  // Word 0 of a group goes straight to the write register and words 1 to 7
  // shift out behind it. The buffer is clocked only at a capture and while a
  // word other than the one being written remains, so it holds between groups.
  logic [255:0]     ascan_words;
  logic [6:0][31:0] merge_q;
  logic [2:0]       drain_q;
  logic             merge_clk;

  assign ascan_words = ascan_value;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (ascan_valid | (drain_q > 3'd1)),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int i = 0; i < 6; i++) begin
      merge_q[i] <= ascan_valid ? ascan_words[32*(i+1) +: 32] : merge_q[i+1];
    end
    merge_q[6] <= ascan_words[255:224];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else if (ascan_valid) begin
      drain_q <= 3'd7;
    end else if (drain_q != 3'd0) begin
      drain_q <= drain_q - 3'd1;
    end
  end

  // header and gate words
  // The word counter starts at 28, so the header takes counts 28 to 31 and
  // the gate words follow from 0 after the wrap.
  logic [4:0]  word_count_q;
  logic        word_write;
  logic [10:0] record_length;
  logic [31:0] header_word;
  logic [1:0]  gate_lane;
  logic [1:0]  gate_channel;
  logic [31:0] gate_word;

  assign word_write = (((state_q == HEADER) | ((state_q == GATES) & (drain_q == 3'd0))) & room_word);

  always_comb begin
    case (slice_decimation)
      2'd0:    record_length = 11'd1060;
      2'd1:    record_length = 11'd548;
      2'd2:    record_length = 11'd292;
      default: record_length = 11'd164;
    endcase
  end

  always_comb begin
    case (word_count_q[1:0])
      2'd0:    header_word = {16'hACA5, 5'd0, record_length};
      2'd1:    header_word = set_number_q;
      2'd2:    header_word = counters_q;
      default: header_word = {4'd0, fired_q, slot_q, slice_decimation, not_ready_max_q};
    endcase
  end

  assign gate_lane    = word_count_q[4:3];
  assign gate_channel = word_count_q[2:1];

  always_comb begin
    if (word_count_q[0]) begin
      gate_word = {16'd0,
                   tof_found[gate_lane][gate_channel],
                   tof_index[gate_lane][7*gate_channel +: 7],
                   1'b0,
                   peak_index[gate_lane][7*gate_channel +: 7]};
    end else begin
      gate_word = peak_magnitude[gate_lane][32*gate_channel +: 32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count_q <= '0;
    end else if (pass_start) begin
      word_count_q <= 5'd28;
    end else if (word_write) begin
      word_count_q <= word_count_q + 5'd1;
    end
  end

  // result memory write port
  logic        write_en_q;
  logic [8:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        write_issue;

  assign write_issue = word_write | ascan_valid | (drain_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en_q   <= 1'b0;
      write_addr_q <= '0;
    end else begin
      write_en_q   <= write_issue;
      write_addr_q <= write_addr_q + {8'd0, write_en_q};
    end
  end

  always_ff @(posedge clk) begin
    if (drain_q != 3'd0) begin
      write_data_q <= merge_q[0];
    end else if (ascan_valid) begin
      write_data_q <= ascan_words[31:0];
    end else if (state_q == GATES) begin
      write_data_q <= gate_word;
    end else begin
      write_data_q <= header_word;
    end
  end

  // pass control
  logic last_word;

  assign last_word = word_write & (word_count_q == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      record_event <= 1'b0;
    end else begin
      record_event <= state_q == FINISH;
      case (state_q)
        IDLE:    if (claim) state_q <= CLAIMED;
        CLAIMED: if (set_done) state_q <= HEADER;
        HEADER:  if (last_word) state_q <= READ;
        READ:    if (read_issue & (read_next == 9'd511)) state_q <= TAIL;
        TAIL:    if (ascan_valid) state_q <= GATES;
        GATES:   if (last_word) state_q <= FINISH;
        default: state_q <= IDLE;
      endcase
    end
  end

  // result memory read port and output queue
  // Both counters take a read one cycle late, from its registered enable, so
  // that res_ready reaches only the read decision. The fill count is then
  // one word high for a cycle, which only delays compression, and the words
  // available are the count less a read still to be taken off.
  // A read lands in the wrapper's register two cycles after it is issued and
  // moves into the three-word queue from there. Reads are issued only while
  // fewer than four words are queued, landed or on their way, so a landed
  // word always finds room before the next one arrives.
  logic [9:0]  available_q;
  logic        result_read_en_q;
  logic [8:0]  result_read_addr_q;
  logic [31:0] result_read_data;
  logic        pending_q;
  logic        landed_q;

  logic [1:0]  queued;
  logic [2:0]  owned;
  logic        pop;
  logic [1:0]  queued_after_pop;
  logic        accept;
  logic        more_available;

  logic [2:1]        queue_valid_q;
  logic [2:1][31:0]  queue_data_q;
  logic [2:1]        queue_last_q;
  logic [10:0]       remaining_q;
  logic [10:0]       remaining_next;
  logic              landed_last;

  assign queued           = {1'b0, res_valid} + {1'b0, queue_valid_q[1]} + {1'b0, queue_valid_q[2]};
  assign owned            = {1'b0, queued} + {2'd0, landed_q} + {2'd0, pending_q} + {2'd0, result_read_en_q};
  assign pop              = res_valid & res_ready;
  assign queued_after_pop = queued - {1'b0, pop};
  assign accept           = landed_q & (queued_after_pop != 2'd3);
  assign more_available   = available_q > {9'd0, result_read_en_q};
  assign result_read      = more_available & (owned < 3'd4 + {2'd0, pop});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_read_en_q   <= 1'b0;
      result_read_addr_q <= '0;
    end else begin
      result_read_en_q   <= result_read;
      result_read_addr_q <= result_read_addr_q + {8'd0, result_read_en_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q      <= '0;
      available_q <= '0;
      pending_q   <= 1'b0;
      landed_q    <= 1'b0;
    end else begin
      fill_q      <= fill_q + (group_start ? 10'd8 : 10'd0) + {9'd0, word_write} - {9'd0, result_read_en_q};
      available_q <= available_q + {9'd0, write_en_q} - {9'd0, result_read_en_q};
      pending_q   <= result_read_en_q;
      landed_q    <= pending_q | (landed_q & ~accept);
    end
  end

  // record boundaries from the header length
  always_comb begin
    if (remaining_q == 11'd0) begin
      remaining_next = result_read_data[10:0] - 11'd1;
    end else begin
      remaining_next = remaining_q - 11'd1;
    end
  end

  assign landed_last = remaining_next == 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_q <= '0;
    end else if (accept) begin
      remaining_q <= remaining_next;
    end
  end

  // queue, entry 0 is the output register
  logic        slot0_from_queue;
  logic        slot0_load;
  logic        slot1_from_queue;
  logic        slot1_load;
  logic        slot2_load;

  assign slot0_from_queue = pop & queue_valid_q[1];
  assign slot0_load       = slot0_from_queue | (accept & (queued_after_pop == 2'd0));
  assign slot1_from_queue = pop & queue_valid_q[2];
  assign slot1_load       = slot1_from_queue | (accept & (queued_after_pop == 2'd1));
  assign slot2_load       = accept & (queued_after_pop == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid     <= 1'b0;
      res_data      <= '0;
      res_last      <= 1'b0;
      queue_valid_q <= '0;
    end else begin
      res_valid        <= (queued_after_pop != 2'd0) | accept;
      queue_valid_q[1] <= (queued_after_pop >= 2'd2) | (accept & (queued_after_pop == 2'd1));
      queue_valid_q[2] <= (queued_after_pop == 2'd3) | (accept & (queued_after_pop == 2'd2));
      if (slot0_load) begin
        res_data <= slot0_from_queue ? queue_data_q[1] : result_read_data;
        res_last <= slot0_from_queue ? queue_last_q[1] : landed_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot1_load) begin
      queue_data_q[1] <= slot1_from_queue ? queue_data_q[2] : result_read_data;
      queue_last_q[1] <= slot1_from_queue ? queue_last_q[2] : landed_last;
    end
    if (slot2_load) begin
      queue_data_q[2] <= result_read_data;
      queue_last_q[2] <= landed_last;
    end
  end

  sram_tp512x32 u_result_ram (
    .clk        (clk),
    .read_en    (result_read_en_q),
    .read_addr  (result_read_addr_q),
    .read_data  (result_read_data),
    .write_en   (write_en_q),
    .write_addr (write_addr_q),
    .write_data (write_data_q)
  );

endmodule
