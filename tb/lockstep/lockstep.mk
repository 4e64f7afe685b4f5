# lockstep comparison of rtl/ with release 1.1 and the change patches in tests/cases/lockstep_changes/, register by
# register
LOCKSTEP := build/lockstep
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6
LOCKSTEP_CYCLES ?= 100000
LOCKSTEP_JOBS ?= 8
LOCKSTEP_BENCHES ?= 0
LOCKSTEP_FAULTS := $(sort $(wildcard tests/cases/lockstep_faults/*.patch))

.PHONY: lockstep test-lockstep

lockstep:
	scripts/lockstep.sh --build $(LOCKSTEP)/rtl --seeds "$(LOCKSTEP_SEEDS)" --cycles $(LOCKSTEP_CYCLES) --jobs $(LOCKSTEP_JOBS)

# release 1.1 against itself must pass, rtl/ must fail without any one change patch, each patch in lockstep_faults/
# applied to a copy of rtl/ must fail, and a patch marked "expected: pass" must pass. LOCKSTEP_BENCHES limits the
# benches built at once (0 builds all at once)
test-lockstep:
	LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) LOCKSTEP_BENCHES=$(LOCKSTEP_BENCHES) \
		tb/lockstep/test_faults.sh $(LOCKSTEP)/faults "$(LOCKSTEP_SEEDS)" $(LOCKSTEP_CYCLES) $(LOCKSTEP_FAULTS)
