# LAYOUT HOOKS
# Options and steps that only the router has, sourced by the back-end stages
# at named points (flow/corners.tcl, run_hook).
LAYOUT_HOOKS ?= tools/hooks
