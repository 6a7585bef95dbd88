# Mutants that no bench run can catch, proved equal to the frozen RTL from reset,
# and a bad input that a port shows, which the same proof must refute. Not part of ci.

# the line as dtuq_reorder instantiates it
LINE_FILES      = rtl/dtuq_clock_gate.sv rtl/dtuq_return_buffer.sv rtl/dtuq_reorder_line.sv
LINE_PARAMETERS = PAGES_PER_LINE=32

.PHONY: mutant-proofs
mutant-proofs:
	$(call prove_mutant,tests/cases/mutant_synced_reset.patch,dtuq_reorder_line,$(LINE_PARAMETERS),$(LINE_FILES),different)
	$(call prove_mutant,tests/cases/mutant_miss_reset.patch,dtuq_reorder_line,$(LINE_PARAMETERS),$(LINE_FILES),equivalent)
