# ============================================================================
# mutants.mk  Equivalence proofs of surviving mutants
# ============================================================================

MUTANT_PROOFS ?= $(CHECKS)/mutants
MUTANT_DESIGN ?= $(DESIGN_JSON)
MUTANT_ROOT   ?= .

.PHONY: check-mutants-equiv check-mutants-equiv-case

check-mutants-equiv: check-mutant-26 check-mutant-103 check-mutant-105

# ----------------------------------------------------------------------------
# Mutant 26, enable of extrinsic store 1 always high
# ----------------------------------------------------------------------------

# The whole block is compared, with macro models that return a free word
# shared by both designs. The store's enable, its read register and the
# store read data may differ, and only in cycles where no read request of
# decoder 0 or BIST compare takes them. test_mode is held low, as in
# functional operation and BIST. Blocks without a path from the store stay
# closed to keep the proof to a few minutes.
MUTANT_26_DIFFER = g_store[1].enable g_store[1].u_sram.enable g_store[1].u_sram.u_macro.A_MEN \
                   g_store[1].u_sram.u_macro.u_port.memory_enable g_store[1].u_sram.u_macro.u_port.read_data \
                   g_store[1].u_sram.u_macro.A_DOUT g_store[1].u_sram.macro_data g_store[1].u_sram.read_data \
                   g_store[1].read_data dec_store_read_data g_decoder[0].u_dec_core.ext_read_data

.PHONY: check-mutant-26
check-mutant-26:
	@mkdir -p $(MUTANT_PROOFS)
	$(PYTHON) scripts/prove_mutant.py --name 26 --patch tests/cases/mutant_26.patch --top tdec \
	    --helper tb/equiv_macros.sv --helper tb/equiv_store.sv $(foreach name,$(MUTANT_26_DIFFER),--differ '$(name)') \
	    --blackbox iw_writer --blackbox op_packer --blackbox tap_controller --depth 4 --bmc 0 \
	    --out $(MUTANT_PROOFS)/26 2>&1 | tee $(MUTANT_PROOFS)/26.log

# ----------------------------------------------------------------------------
# Mutant 103, forward window loaded in every cycle but the start
# ----------------------------------------------------------------------------

# The window reaches only the sequencer, so the two are compared together.
# The signals listed may differ in the cycles after a start, where no read
# request uses them.
MUTANT_103_DIFFER = fwd_window u_scheduler.fwd_window u_sequencer.fwd_window \
                    u_sequencer.forward_tail u_sequencer.warmup_tail u_sequencer.warmup_valid \
                    u_sequencer.forward_rows u_sequencer.forward_steps u_sequencer.forward_hold \
                    u_sequencer.warmup_rows u_sequencer.warmup_steps \
                    u_sequencer.read_row u_sequencer.decoded_row \
                    u_sequencer.buf_read_address u_sequencer.ext_read_address buf_read_address ext_read_address

.PHONY: check-mutant-103
check-mutant-103:
	@mkdir -p $(MUTANT_PROOFS)
	$(PYTHON) scripts/prove_mutant.py --name 103 --patch tests/cases/mutant_103.patch --design $(MUTANT_DESIGN) --root $(MUTANT_ROOT) --top equiv_scheduler \
	    --helper tb/equiv_scheduler.sv $(foreach name,$(MUTANT_103_DIFFER),--differ '$(name)') --depth 3 \
	    --out $(MUTANT_PROOFS)/103 2>&1 | tee $(MUTANT_PROOFS)/103.log

# ----------------------------------------------------------------------------
# Mutant 105, word count of buffer 1, stream 1 never reset
# ----------------------------------------------------------------------------

MUTANT_105_DIFFER = g_buffer[1].g_stream[1].word_count u_count_observer.count

.PHONY: check-mutant-105
check-mutant-105:
	@mkdir -p $(MUTANT_PROOFS)
	$(PYTHON) scripts/prove_mutant.py --name 105 --patch tests/cases/mutant_105.patch --design $(MUTANT_DESIGN) --root $(MUTANT_ROOT) --top iw_writer \
	    --helper tb/equiv_iw_writer.sv $(foreach name,$(MUTANT_105_DIFFER),--differ '$(name)') --depth 1 \
	    --out $(MUTANT_PROOFS)/105 2>&1 | tee $(MUTANT_PROOFS)/105.log

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------

# A stream flag that is never reset must be found not equivalent, with the
# same observer and signals as mutant 105
check-mutants-equiv-case:
	@mkdir -p $(MUTANT_PROOFS)
	if $(PYTHON) scripts/prove_mutant.py --name open_no_reset --patch tests/cases/mutant_open_no_reset.patch \
	    --top iw_writer --helper tb/equiv_iw_writer.sv $(foreach name,$(MUTANT_105_DIFFER),--differ '$(name)') --depth 1 \
	    --out $(MUTANT_PROOFS)/case > $(MUTANT_PROOFS)/case.log 2>&1; then \
	  cat $(MUTANT_PROOFS)/case.log; echo "prove_mutant.py proved a stream flag without reset"; exit 1; \
	fi
	cat $(MUTANT_PROOFS)/case.log
	grep 'FAIL: mutant open_no_reset is not equivalent' $(MUTANT_PROOFS)/case.log
