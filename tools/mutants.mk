# MUTANT EQUIVALENCE
# Kept apart from tools.mk, whose hash reruns synthesis.
# $(1) patch, $(2) module that bounds the change, $(3) work folder,
# $(4) expected verdict (equivalent or different), $(5) sources
PROVE_MUTANT = python3 tools/mutant_equivalence.py --patch $(1) --top $(2) --folder $(3) --expect $(4) \
	--lib $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib --clock clk --budget 600 --threads $(NUM_CORES) $(5)
