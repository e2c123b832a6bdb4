# Yenisei-CLT build: RTL simulation, models, synthesis, layout and sign-off.

.PHONY: all sim model synth layout signoff ci clean
all: sim

# The project's Python scripts import modules of their own folders, and no
# compiled copy of them may be left in the checkout.
export PYTHONDONTWRITEBYTECODE := 1

include $(wildcard tools/*.mk)
include $(wildcard tb/*.mk)
include $(wildcard model/*/*.mk)
include $(wildcard flow/*.mk)
include $(wildcard scripts/*.mk)
include $(wildcard eco/*.mk)
