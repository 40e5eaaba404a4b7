# ============================================================================
# common.ys
# Shared steps of every mutant equivalence model
# ============================================================================

# ----------------------------------------------------------------------------
# One side, gold or gate
# ----------------------------------------------------------------------------
side:
proc
flatten
memory
opt_clean

# ----------------------------------------------------------------------------
# Miter of the two stashed sides
# ----------------------------------------------------------------------------
miter:
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter

# ----------------------------------------------------------------------------
# Environment around the miter
# ----------------------------------------------------------------------------
# Both sides share one environment, so the clock and reset models are not
# duplicated and identical logic merges. clk2fflogic turns every clock,
# derived clock and gate latch into logic on one global step: a clk_half
# register samples its input as it was before the clk_core edge that raises
# clk_half.
model:
proc
flatten
clk2fflogic
opt -full
opt_clean

# ----------------------------------------------------------------------------
# Probes of the link invariants
# ----------------------------------------------------------------------------
# Ties the probe wires of equiv_env_link to the flattened registers.
probes:
cd equiv_env_link
connect -set probe_host_state u_mgmt.host_state
connect -set probe_host_header u_mgmt.header
connect -set probe_host_header_sent u_mgmt.host_header_sent
connect -set probe_host_words u_mgmt.host_words
connect -set probe_host_forward u_mgmt.host_forward
connect -set probe_host_rsp_done u_mgmt.host_rsp_done
connect -set probe_host_rsp_header u_mgmt.host_rsp_header
connect -set probe_host_rsp_remaining u_mgmt.host_rsp_remaining
connect -set probe_seq_busy u_mgmt.seq_busy
connect -set probe_seq_lane u_mgmt.seq_lane
connect -set probe_seq_sending u_mgmt.seq_sending
connect -set probe_seq_count u_mgmt.seq_count
connect -set probe_seq_read_slot u_mgmt.seq_read_slot
connect -set probe_seq_queue u_mgmt.seq_queue
connect -set probe_seq_rsp_done u_mgmt.seq_rsp_done
connect -set probe_seq_rsp_header u_mgmt.seq_rsp_header
connect -set probe_seq_rsp_remaining u_mgmt.seq_rsp_remaining
connect -set probe_rsp_valid_q u_mgmt.rsp_valid_q
connect -set probe_rsp_data_q u_mgmt.rsp_data_q
connect -set probe_request_valid u_seq.request_valid
connect -set probe_request_data u_seq.request_data
connect -set probe_request_last u_seq.request_last
connect -set probe_word_index u_seq.word_index
connect -set probe_packet u_seq.packet
connect -set probe_seq_state u_seq.state
connect -set probe_request_lane u_seq.lane
connect -set probe_cordic_pulse u_seq.cordic_pulse
connect -set probe_cordic_finished u_seq.cordic_finished
cd ..

# ----------------------------------------------------------------------------
# Probes of top_est's read-window invariants
# ----------------------------------------------------------------------------
# Ties the probe wires of equiv_env_est_gates to the registers of both sides
# of the flattened miter.
est_probes:
cd equiv_env_est_gates
connect -set probe_gold_state m.gold.u_est.state
connect -set probe_gold_count m.gold.u_est.count
connect -set probe_gold_start_q m.gold.u_est.start_q
connect -set probe_gold_valid_q m.gold.u_est.valid_q
connect -set probe_gold_word_q m.gold.u_est.word_q
connect -set probe_gold_ymin m.gold.u_est.ymin
connect -set probe_gold_ymax m.gold.u_est.ymax
connect -set probe_gold_low_diff m.gold.u_est.low_diff
connect -set probe_gold_high_diff m.gold.u_est.high_diff
connect -set probe_gold_curve m.gold.u_est.curve
connect -set probe_gold_negative m.gold.u_est.negative
connect -set probe_gold_remainder m.gold.u_est.remainder
connect -set probe_gold_quotient m.gold.u_est.quotient
connect -set probe_gold_flat m.gold.u_est.flat
connect -set probe_gate_state m.gate.u_est.state
connect -set probe_gate_count m.gate.u_est.count
connect -set probe_gate_start_q m.gate.u_est.start_q
connect -set probe_gate_valid_q m.gate.u_est.valid_q
connect -set probe_gate_word_q m.gate.u_est.word_q
connect -set probe_gate_ymin m.gate.u_est.ymin
connect -set probe_gate_ymax m.gate.u_est.ymax
connect -set probe_gate_low_diff m.gate.u_est.low_diff
connect -set probe_gate_high_diff m.gate.u_est.high_diff
connect -set probe_gate_curve m.gate.u_est.curve
connect -set probe_gate_negative m.gate.u_est.negative
connect -set probe_gate_remainder m.gate.u_est.remainder
connect -set probe_gate_quotient m.gate.u_est.quotient
connect -set probe_gate_flat m.gate.u_est.flat

# Tied before opt_clean, a probe loses its link to the flattened ports of
# u_facts, whose facts then read undriven wires, so any undriven wire stops
# the build.
check -assert
cd ..

# ----------------------------------------------------------------------------
# Probes of the gold side's carry
# ----------------------------------------------------------------------------
# Ties the probe wires of equiv_env_carry to the gold side of the miter.
carry_probes:
proc
flatten
cd equiv_env_carry
connect -set probe_state m.gold.state
connect -set probe_count m.gold.count
connect -set probe_y_carry m.gold.y_carry
cd ..
