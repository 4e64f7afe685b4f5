# synthesis
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_SUMMARY = grep -h 'FLOW-040\|slvt share'

# the reference for the equivalence check, its job and the check itself
REFERENCE = gatesyn ref --threads $(THREADS) $(addprefix --lib ,$(1)) --top $(2) -o $(3) --findings $(3).findings $(4)
EQUIVALENCE_FILES = tools/eqcheck_job.py
EQUIVALENCE_JOB = python3 tools/eqcheck_job.py
EQUIVALENCE = eqcheck --config
EQUIVALENCE_SUMMARY = grep -h Verdict

# layout
LAYOUT = LAYOUT_HOOKS=tools/hooks laypnr -exit
LAYOUT_HOOK_FILES = $(wildcard tools/hooks/*.tcl)

# a new version of any of them runs every stage again
TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; eqcheck --version)
