# Lockstep runs of the aligner and switch against an earlier revision, outside CI

# Reference: the aligner as it stood before run N of runs/core-ooc
LOCKSTEP_REFERENCE ?= d94d5a7
LOCKSTEP_CANDIDATE ?= HEAD

.PHONY: lockstep

lockstep:
	scripts/lockstep.sh $(LOCKSTEP_REFERENCE) $(LOCKSTEP_CANDIDATE) $(BUILD)
