# Lockstep runs of the aligner and switch against an earlier revision, outside CI

LOCKSTEP_REFERENCE ?= 8ca3b35
LOCKSTEP_CANDIDATE ?= 55d05cd

.PHONY: lockstep

lockstep:
	scripts/lockstep.sh $(LOCKSTEP_REFERENCE) $(LOCKSTEP_CANDIDATE) $(BUILD)
