# Sixth full place and route (stopped in placement)

This run was to test the fixes that the fifth run called for: the receivers'
comma search one cycle ahead, the transmitters' encoding from constant
balance tables and the reorder's blocked flag from registers, together with
a new floorplan region that held the aligner and the switch between the
receivers and the middle of the die (X 22 to 70, Y 6 to 90).

The netlist was synthesized with `flow/synth.ys` from an export of commit
be9a768 (`git archive`), so it is exactly that commit, without the Ethernet,
register and spy units, which were wired in later. `scripts/copy_check.py`
passed on it (12 of 12 copies). Seeds 1 to 4 ran side by side with
`flow/pnr.sh` on a machine whose load average rose to 30.

## What happened

The floorplan script constrained 25,946 cells to the aligner region, and all
four seeds reached nextpnr's strict legaliser:

```
floorplan: region aligner   X 22- 70 Y 6-90  25946 cells
Info: Strict legalising 57905 cells...
```

None of them got further in 27 minutes, while the fifth run, with the same
placer and no aligner region, went through the same step and on to
routing. Seeds 2, 3 and 4 were stopped at 27 minutes to free the cores for
the complete image. The aligner holds 2,603 carry cells and 250 LUT RAMs,
which the legaliser has to fit as whole clusters into the region.

## What followed

The aligner region was taken out again (commit 701d121). The seventh run
places the complete image with the receiver, transmitter and reorder fixes
and the floorplan of the fifth run, extended by the SDRAM and Ethernet
regions.

## Not checked

No clock was measured, so the fixes of this run are judged by the seventh
run. No hold summary and no placement picture exist for it.
