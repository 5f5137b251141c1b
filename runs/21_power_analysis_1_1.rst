Power analysis of release 1.1
=============================

Release 1.1 was rebuilt in a clean clone of its last commit (d251cca) with an
empty build folder under ``/var/cache``, by ``make THREADS=8 signoff``, in
about 45 minutes beside other runs. The 16 figures that run 19 recorded in
``runs/signoff.csv`` came out equal up to their rounding (power 127.45 mW,
setup +0.329 ns, hold +0.061 ns, synthesis 113,150 cells), and every own
check passed. Sign-off ended SIGNOFF
FAIL on the lock item alone, since the lock now holds the 1.1 testbench with
its parts folded in, and the clone's ``tb/`` is the released file that the
patch flow changed in a copy::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 4 locked files are missing or changed: tb/abraxas_acq_tb.sv
    SIGNOFF FAIL abraxas_acq-1.1 (not signed off): 29 passed; failed: lock; not applicable: rebuilt, levels, faults, record

The breakdown below comes from that run's ``power/instances.tsv`` (the whole
workload run at the typical corner), its activity file and the routed DEF,
read by ``scripts/power_breakdown.py``. Registers are grouped by name, and
each group's clock is traced through buffers, gates and multiplexers to its
port. The clocked share is the rate of the registers' clock pins against their
clock's (1.0 for a free-running clock), and the load share is the rate of
their outputs per clock cycle over two, the share of cycles in which a bit
takes a new value::

    By kind (mW)
      flip-flops and latches          72.70
      clock network                   38.05
      other logic                     13.19
      memories                         3.52
      fill, taps and ties              0.00
        clock buffers and inverters     37.22
        clock delay cells                0.58
        clock clock gates                0.23
        clock clock multiplexers         0.02

    Clock network by clock and cell: count, mW
      core_clk   sg13g2_buf_16               742   12.482
      core_clk   sg13g2_buf_4               1345   11.626
      core_clk   sg13g2_buf_8                763    8.114
      lane_clk2  sg13g2_buf_16               141    1.202
      lane_clk3  sg13g2_buf_16               140    1.199
      lane_clk0  sg13g2_buf_16               135    1.179
      lane_clk1  sg13g2_buf_16               129    1.127
      core_clk   sg13g2_dlygate4sd3_1         47    0.284
      core_clk   sg13g2_slgcp_1               62    0.229
      pclk       sg13g2_buf_16                19    0.200
      core_clk   sg13g2_dlygate4sd2_1         30    0.156
      core_clk   sg13g2_dlygate4sd1_1         32    0.143
      core_clk   sg13g2_buf_2                 26    0.089
      pclk       sg13g2_mux2_2                 1    0.005
      lane_clk1  sg13g2_mux2_2                 1    0.004
      lane_clk2  sg13g2_mux2_2                 1    0.002
      lane_clk3  sg13g2_mux2_2                 1    0.002
      lane_clk0  sg13g2_mux2_2                 1    0.002

    By unit: registers, their mW, other logic mW (clock network at the top level)
      u_sequencer                4985    25.33     0.66
      u_filter_lane              6924    24.29     7.21
      u_lane_buffer              3636     6.37     0.49
      u_compress_slice           1210     6.29     0.08
      u_record                    649     3.44     0.02
      u_regfile                   471     2.50     0.00
      u_deskew                    407     2.25     0.12
      u_gain_fetch               1207     1.57     0.35
      u_apb_bridge                173     0.62     0.00
      u_lane_reset_sync             8     0.01     0.00
      u_core_reset_sync             2     0.01     0.00
      u_apb_reset_sync              2     0.00     0.00
      top                           0     0.00    42.29
      u_lane_clock_mux              0     0.00     0.01
      u_apb_clock_mux               0     0.00     0.01
    

    Register groups: bits, mW, clock, clocked share, load share per bit (mean, most)
      u_sequencer.rep_end_q                                         2048  10.750 core_clk    1.000  0.0000  0.0001
      g_filter_lane[*].u_filter_lane.line_q                         3136  10.166 core_clk    0.337  0.1673  0.1721
      u_sequencer.xt_end_q                                          2048  10.163 core_clk    1.000  0.0000  0.0002
      g_lane_buffer[*].u_lane_buffer.storage                        3200   4.450 lane_clk3   1.000  0.0150  0.0190
      g_compress_slice[*].u_compress_slice.peak_magnitude_q          512   2.664 core_clk    1.000  0.0168  0.0484
      g_filter_lane[*].u_filter_lane.coef_q                          448   2.549 core_clk    1.000  0.0000  0.0000
      g_filter_lane[*].u_filter_lane.high_product_q                  700   2.292 core_clk    0.337  0.1616  0.1725
      g_filter_lane[*].u_filter_lane.low_product_q                   700   2.236 core_clk    0.337  0.1531  0.1721
      g_filter_lane[*].u_filter_lane.group_q                         544   1.935 core_clk    0.337  0.1597  0.1725
      g_filter_lane[*].u_filter_lane.pair_q                          476   1.603 core_clk    0.337  0.1644  0.1722
      g_compress_slice[*].u_compress_slice.ascan_max_q               256   1.371 core_clk    1.000  0.0108  0.0440
      u_record.merge_q                                               224   1.175 core_clk    1.000  0.0100  0.0416
      u_gain_fetch.g_bank[*].g_channel[*].word_q                    1024   0.912 core_clk    0.011  0.0049  0.0092
      g_filter_lane[*].u_filter_lane.u_avg_pong.read_data            128   0.729 core_clk    1.000  0.0845  0.0878
      g_filter_lane[*].u_filter_lane.u_avg_ping.read_data            128   0.725 core_clk    1.000  0.0839  0.0872
      g_compress_slice[*].u_compress_slice.magnitude_q               128   0.692 core_clk    1.000  0.0245  0.0646
      u_sequencer.rep_busy_q                                         128   0.686 core_clk    1.000  0.0001  0.0002
      u_sequencer.xt_busy_q                                          128   0.682 core_clk    1.000  0.0002  0.0004
      u_sequencer.near_q                                             128   0.640 core_clk    1.000  0.0001  0.0001
      u_regfile.coef_q                                               112   0.622 core_clk    1.000  0.0000  0.0000
      g_lane_buffer[*].u_lane_buffer.head_data_q                     100   0.568 core_clk    1.000  0.1497  0.1591
      g_compress_slice[*].u_compress_slice.tof_index_q               112   0.567 core_clk    1.000  0.0251  0.0406
      g_compress_slice[*].u_compress_slice.peak_index_q              112   0.553 core_clk    1.000  0.0274  0.0446
      u_deskew.word_q                                                 96   0.508 core_clk    1.000  0.0841  0.0875
      g_filter_lane[*].u_filter_lane.write_data_q                    128   0.438 core_clk    0.337  0.1683  0.1727
      u_sequencer.tx_delay                                            96   0.424 core_clk    1.000  0.0001  0.0002
      u_record.queue_data_q                                           64   0.352 core_clk    1.000  0.0000  0.0000
      u_deskew.step_sample_q                                          48   0.317 core_clk    1.000  0.2521  0.2600
      u_sequencer.u_table_high.read_data                              64   0.289 core_clk    1.000  0.0001  0.0002
      u_sequencer.u_table_low.read_data                               64   0.285 core_clk    1.000  0.0001  0.0002
      299 smaller groups: 2594 bits, 11.358 mW

Reading
-------

Flip-flops take 72.7 mW and the clock network 38.1 mW, most of it in the core
tree's buffers (32.2 mW over about 16,100 core sinks, 2.0 uW a sink). A
register on a free-running core clock costs about 5.2 uW whether it loads or
not, and its share of the tree about 2.0 uW more. The largest groups that
hold nearly always are:

- the sequencer's end times, ``rep_end_q`` and ``xt_end_q``: 4,096 bits,
  20.9 mW, a load share under 0.0002 (an element's entry loads only in the
  FIRE cycle that starts its hold-off);
- the lane buffer words: 3,200 bits on the lane clocks, 4.45 mW, a load share
  of 0.015 (one word of 32 per lane cycle, while a lane is written);
- the compression slices' tracker rings (peak, time of flight, A-scan):
  1,008 bits, about 5.2 mW, clocked every cycle though they turn only on a
  valid input;
- the filter lanes' coefficient copies (448 bits, 2.55 mW) and the register
  file's coefficients and settings (268 bits, about 1.5 mW), which change
  only on register writes.

The filter lanes' delay line, pairs, products and groups (5,556 bits,
17.9 mW) are already behind gates on their valid bits: they are clocked in a
third of the workload's cycles (a step, 512 of each 831-cycle frame period
while frames run) and take a new value in half of those, so a finer gate
would not pay. The record's merge buffer (224 bits, 1.2 mW) shifts in every
cycle. The memories take 3.5 mW and are enabled per access already.

Estimates
---------

A gated register that holds saves about 5 uW, and each one that leaves the
core tree (replaced by a gate, one sink for 16 to 250 registers) about 2 uW
of tree. The gains estimated before the change:

.. list-table::
   :header-rows: 1

   * - Change
     - Registers
     - Estimate (mW)
   * - sequencer end times, a gate per element and register
     - 4,096
     - 28
   * - lane buffer words, a gate per word
     - 3,200
     - 8
   * - compression tracker rings, a gate per slice
     - 1,008
     - 6.5
   * - filter lanes' coefficient copies
     - 448
     - 3.3
   * - register file coefficients and settings
     - 268
     - 1.9
   * - all
     - 9,020
     - about 48, so about 80 mW

The measured result is in run 22.
