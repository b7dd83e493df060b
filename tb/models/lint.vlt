`verilator_config

// behavioural models: blocking timing code and initialised state are intended
lint_off -rule BLKSEQ -file "tb/models/*"
lint_off -rule PROCASSINIT -file "tb/models/*"
