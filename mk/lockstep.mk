# Lockstep runs of the aligner and switch against an earlier revision, outside CI

# By default the last commit is compared with its parent, for a change that must keep every output cycle
LOCKSTEP_REFERENCE ?= HEAD~1
LOCKSTEP_CANDIDATE ?= HEAD

.PHONY: lockstep lockstep-recorded

lockstep:
	scripts/lockstep.sh $(LOCKSTEP_REFERENCE) $(LOCKSTEP_CANDIDATE) $(BUILD)

# The two runs recorded with the aligner area cuts, rebuilt from their revisions
lockstep-recorded:
	scripts/lockstep_recorded.sh 8ca3b35 55d05cd $(BUILD)
