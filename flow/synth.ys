# Full-image synthesis
read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v -f rtl/files.f --top readout_top --keep-hierarchy

# Keep every reset synchronizer as a module of its own, because opt_merge joins identical copies once flattened
setattr -mod -set keep_hierarchy 1 reset_sync$*

# Keep each register crossing whole, because memory_dff otherwise pulls its domain-side address register into a
# register block's RAM read port, which then captures the eth-side fields outside the crossing
setattr -mod -set keep_hierarchy 1 reg_crossing$*

hierarchy -check -top readout_top
synth_ecp5 -top readout_top -nowidelut

# Flatten only after mapping, when no pass merges cells any more
setattr -mod -unset keep_hierarchy *
flatten
