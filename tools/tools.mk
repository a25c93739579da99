# Tool-specific make rules: synthesis and equivalence, then place and route.
include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/handoff.mk
include tools/eco.mk
