# TOOLS ON THE MACHINE
# The EDA tools come with the machine, not from a package registry, so CI
# stops at once with a clear message when one is missing.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(VIEWER) signoff verilator; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
