# RELEASE 1.1 TESTBENCH
# The patched copy's own simulation rules run on the copy's sources, so the
# runs and their arguments are those of the patched tb/sim.mk. The file lists
# are expanded by the inner make, after the copy exists.
ECO_TB_DIR := $(ECO_DIR)/tb

.PHONY: eco-sim
eco-sim: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory -f $(ECO_SRC)/tb/sim.mk sim THREADS=$(THREADS) \
	  ECO_SRC=$(ECO_SRC) TB_DIR=$(ECO_TB_DIR) \
	  'TB_RTL=$$(ECO_SRC)/rtl/clt_pkg.sv $$(sort $$(wildcard $$(addprefix $$(ECO_SRC)/rtl/,common/*.sv front/*.sv way/*.sv top/*.sv))) $$(sort $$(wildcard $$(ECO_SRC)/model/cells/*.sv)) $$(ECO_SRC)/tb/procmon_stim_pkg.sv views/procmon/procmon_model.sv' \
	  'TB_FILES=$$(TB_RTL) $$(addprefix $$(ECO_SRC)/,model/clt_model_pkg.sv tb/clt_tb_if.sv tb/clt_bench_pkg.sv tb/clt_tb.sv)' \
	  'TB_MODEL_FILES=$$(addprefix $$(ECO_SRC)/,rtl/clt_pkg.sv model/clt_model_pkg.sv tb/clt_model_tb.sv)'
