.. ============================================================================
.. gating.rst
.. Clock gates of the top's register groups
.. ============================================================================

============================
berkane-rxfe Top Clock Gates
============================

1 Design
========

From release 1.2 the register groups of the top that hold their value in
most cycles are clocked through ``rxfe_clock_gate``, the latch-based gate
that synthesis maps to ``ICGx1_ASAP7_75t_R``, as the lane's coefficient
registers are. Each gate takes ``clk`` and gives its own gated clock to 8
or more flops of one register group, or of one word slot of a buffer. The
accumulators (``u_accN``) and the equalizer retiming (``eqN_data``) change
in most cycles and stay on ``clk``.

A gate passes the clock edge when its enable was high while ``clk`` was
low. Every enable is a register or a decode of a few levels of registers.
Where the group has a synchronous reset, the enable includes ``~rst_n``, so
the reset value loads on every edge of the reset. ``rxfe_top`` builds
``test_enable = scan_en | test_mode`` once and passes it to the
``test_enable`` port of ``u_mgmt``, ``u_seq``, ``u_est``, ``u_cordic`` and
``u_accN``. While it is high every gate is open.

Most gated registers keep their write condition in the data path (held in
the table below), because the top runs in test mode with its gates open
and these registers must hold there as in functional mode. The enable of
such a gate may cover more cycles than the write condition, which only
costs power. A register marked loaded has no write condition behind its
gate. ``rsp_data_q`` and ``word_q`` had none before, and ``word``,
``high_diff``, ``remainder`` and ``status_clear_mask`` lost theirs,
because each is read only in the cycle after a write, so loads in other
cycles reach no port.

Two enables rest on the behaviour around them. A lane changes
``rsp_data`` only on an edge that leaves its ``rsp_valid`` high, so
``rsp_data_q`` misses no new word. With the response buffer empty and no
word presented, the head slot can change only through a push, which sets
``out_count`` first, so ``mgmt_out_data`` shows the same word at its port
as without the gate.

2 Gates
=======

The gates are listed below. N is the slot, link or lane index of the
instance, and the enable is given in words and then in the signal names
of its unit. The last column gives the gate during a reset and the
register in test mode (``test_mode`` = 1 with ``scan_en`` = 0, in which
``rst_n`` is held high). A gate marked open passes every edge while
``rst_n`` is low. One marked closed has every term of its enable low from
the first edge with ``rst_n`` low, because those terms are reset
registers or decodes of them. A register marked held keeps its write
condition in the data path and holds in test mode as in functional mode,
and one marked loaded takes its data input on every edge in test mode.

.. list-table::
   :header-rows: 1
   :widths: 17 17 5 20 25 16

   * - Gate
     - Registers
     - Flops
     - Enable
     - Enable signals
     - Reset, test mode
   * - ``u_mgmt.u_gate_in_slot[N]``, N 0 to 16
     - ``in_buffer[32N+31:32N]``
     - 32 each, 544
     - a host word is pushed into slot N
     - ``in_valid_q & in_ready_q & (in_write_slot == N)``
     - closed, held
   * - ``u_mgmt.u_gate_out_slot[N]``, N 0 to 16
     - ``out_buffer[32N+31:32N]``
     - 32 each, 544
     - the host sequence is in REPLY, DATA, FORWARD or RESPONSE and slot N
       is the write slot
     - ``((host_state == HOST_REPLY) | (host_state == HOST_DATA) |
       host_on_link) & (out_write_slot == N)``, host_on_link being
       ``(host_state == HOST_FORWARD) | (host_state == HOST_RESPONSE)``
     - closed, held
   * - ``u_mgmt.u_gate_out_data``
     - ``mgmt_out_data``
     - 32
     - a word is presented or waits in the response buffer, or reset
     - ``mgmt_out_valid | (out_count != 0) | ~rst_n``
     - open, held (the load from ``out_load`` stays in the data path)
   * - ``u_mgmt.u_gate_rsp_link[N]``, N 0 to 7
     - ``rsp_data_q[32N+31:32N]``
     - 32 each, 256
     - lane N presents a response word
     - ``rsp_valid[N]``
     - closed (the lane's reset holds ``rsp_valid`` low), loaded
   * - ``u_mgmt.u_gate_cfg_link[N]``, N 0 to 7
     - ``cfg_data[32N+31:32N]``
     - 32 each, 256
     - the host forwards to lane N, or the sequencer queue's head is for
       lane N
     - ``((host_state == HOST_FORWARD) & (host_lane == N)) |
       (seq_head_valid & (seq_head_lane == N))``
     - closed, held
   * - ``u_mgmt.u_gate_seq_slot[N]``, N 0 and 1
     - ``seq_queue[37N+36:37N]``
     - 37 each, 74
     - a sequencer request is pushed into slot N
     - ``seq_req_valid & seq_req_ready & (seq_write_slot == N)``
     - closed, held
   * - ``u_mgmt.u_gate_header``
     - ``header``
     - 32
     - the host sequence takes a header
     - ``(host_state == HOST_IDLE) & (in_packets != 0)``
     - closed, held
   * - ``u_mgmt.u_gate_flat_floor``
     - ``flat_floor``
     - 32
     - host write of FLAT_FLOOR, or reset
     - ``((host_state == HOST_DATA) & host_top_write & (local_address ==
       8'h01)) | ~rst_n``
     - open, held
   * - ``u_mgmt.u_gate_eig_floor``
     - ``eig_floor``
     - 32
     - host write of EIG_FLOOR, or reset
     - as above with ``local_address == 8'h02``
     - open, held
   * - ``u_mgmt.u_gate_target``
     - ``target``
     - 10
     - host write of TARGET, or reset
     - as above with ``local_address == 8'h03``
     - open, held
   * - ``u_mgmt.u_gate_clear_mask``
     - ``status_clear_mask``
     - 16
     - host write of any top register
     - ``(host_state == HOST_DATA) & host_top_write``
     - closed, loaded
   * - ``u_mgmt.u_gate_control``
     - ``auto_update``, ``lane_manual``
     - 9
     - the edge after a CONTROL write, or reset
     - ``control_written | ~rst_n``
     - open, held
   * - ``u_seq.u_gate_word``
     - ``word`` (``est_word``)
     - 40
     - a bank word returns
     - ``read_returning``
     - closed, loaded
   * - ``u_seq.u_gate_request``
     - ``request_data`` (``seq_req_data``)
     - 32
     - a lane starts, the results are ready, a burst response word
       arrives, or the sequencer port takes a request word
     - ``start_lane | results_ready | ((state == STATE_BURST) &
       seq_rsp_valid) | (request_valid & seq_req_ready)``
     - closed, held
   * - ``u_seq.u_gate_sum_ii``
     - ``sum_ii`` (``cordic_sum_ii``)
     - 40
     - measuring and the response index is 1 or 2
     - ``(state == STATE_MEASURE) & ((response_index == 1) |
       (response_index == 2))``
     - closed, held
   * - ``u_seq.u_gate_sum_qq``
     - ``sum_qq`` (``cordic_sum_qq``)
     - 40
     - measuring and the response index is 3 or 4
     - as above with indices 3 and 4
     - closed, held
   * - ``u_seq.u_gate_sum_iq``
     - ``sum_iq`` (``cordic_sum_iq``), ``sum_code``
     - 42
     - measuring and the response index is 5, 6 or 7
     - as above with indices 5, 6 and 7
     - closed, held
   * - ``u_seq.u_gate_record[N]``, N 0 to 7
     - ``estimates[22N+21:22N]``, ``rejects[16N+15:16N]``
     - 38 each, 304
     - the results of lane N are recorded, or reset
     - ``(results_ready & (lane == N)) | ~rst_n``
     - open, held
   * - ``u_seq.u_gate_status``
     - ``status``
     - 16
     - a STATUS write clears bits, results are recorded, or reset
     - ``status_clear | results_ready | ~rst_n``
     - open, held
   * - ``u_seq.u_gate_update_cycles``
     - ``update_cycles``
     - 16
     - a round can end, or reset
     - ``((results_ready | ((state == STATE_BURST) & (packet ==
       PACKET_COMMIT))) & (pending == 0)) | ~rst_n``
     - open, held
   * - ``u_est.u_gate_word_q``
     - ``word_q``
     - 40
     - a bank word arrives from the sequencer
     - ``word_valid``
     - closed, loaded
   * - ``u_est.u_gate_ymin``
     - ``ymin``, ``min_index``
     - 45
     - a curve word is scanned
     - ``valid_q & (start_q | (state == SCAN))``
     - closed, held
   * - ``u_est.u_gate_ymax``
     - ``ymax``
     - 40
     - a curve word is scanned, or the curvature step
     - ``(valid_q & (start_q | (state == SCAN))) | (state == CURVE)``
     - closed, held
   * - ``u_est.u_gate_low_diff``
     - ``low_diff``
     - 40
     - the first neighbour word is taken
     - ``valid_q & !start_q & (state == NEAR) & (count == 0)``
     - closed, held
   * - ``u_est.u_gate_high_diff``
     - ``high_diff``
     - 40
     - the third neighbour word is taken
     - ``valid_q & !start_q & (state == NEAR) & (count == 2)``
     - closed, loaded
   * - ``u_est.u_gate_curve``
     - ``curve``, ``negative``
     - 42
     - the curvature step
     - ``state == CURVE``
     - closed, held
   * - ``u_est.u_gate_remainder``
     - ``remainder``, ``quotient``, ``flat``
     - 49
     - the curvature step or the divider
     - ``(state == CURVE) | (state == DIVIDE)``
     - closed, ``remainder`` loaded, the others held
   * - ``u_est.u_gate_skew``
     - ``skew``
     - 16
     - the skew step
     - ``state == SKEW``
     - closed, held
   * - ``u_est.u_gate_coef``
     - ``coef_i``, ``coef_q``
     - 140 (58)
     - the table lookup
     - ``state == LOOKUP``
     - closed, held
   * - ``u_cordic.u_gate_adder``
     - ``x``, ``y``, ``z``, ``x_addend``, ``x_carry``, ``y_addend``,
       ``y_carry``, ``z_addend``, ``z_carry``, ``multiplier``
     - 251
     - start, or a state that uses the shared adders or the multiplier
     - ``start | ((state >= SUMS) & (state <= SPLIT)) | ((state >= HALF)
       & (state <= FINAL))``, states 1 to 7 and 11 to 18
     - closed, held
   * - ``u_cordic.u_gate_divider``
     - ``operand``, ``partial``, ``result``, ``divisor``, ``half_sum``
     - 151
     - a state that loads the square root and divider
     - ``(state == SUMS) | (state == CHECK) | (state == ROOT) | (state ==
       DIVIDE) | (state == HALF) | (state == COSINE_LOAD)``
     - closed, held
   * - ``u_cordic.u_gate_weights``
     - ``w11``, ``w12``, ``w21``, ``w22``
     - 48
     - the output step
     - ``state == OUTPUT``
     - closed, held

Flop counts are register bits of the RTL. With ``FIR_TAPS`` = 3,
synthesis keeps 58 bits of ``coef_i`` and ``coef_q``, because the taps
above the third are constant. The gates add up as follows, with the
synthesized counts in the last column.

========  =====  ==========  ==========
Unit      Gates  RTL flops   Synthesis
========  =====  ==========  ==========
u_mgmt    59     1,837       1,837
u_seq     15     530         530
u_est     9      452         370
u_cordic  3      450         450
Total     86     3,269       3,187
========  =====  ==========  ==========

3 Registers on the free clock
=============================

The registers of the listed groups that stay on ``clk`` are given below
with the reason.

=======================  =====  ==============================================
Registers                Flops  Reason
=======================  =====  ==============================================
``u_mgmt.in_data_q``     32     It captures ``mgmt_in_data`` in the cycle it
                                arrives. Only ``mgmt_in_valid`` could close
                                the gate, and that port has 445 ps of input
                                delay, while ``mgmt_in_ready`` is high
                                whenever the buffer has room.
``u_accN.prod_in``,      1,104  They change in most cycles (0.14 to 0.26
``write_prod``,                 toggles per cycle).
``write_old``,
``last_word``
``eqN_data``             320    It changes in about half of the cycles.
``u_seq.round_cycles``   16     It counts every cycle of a round.
=======================  =====  ==============================================

Control registers, counters and pointers of fewer than 8 flops per
condition also stay on ``clk``.
