# Seventh full place and route (stopped in placement)

This is the first run of the complete image, with the Ethernet MAC, the
register bus, the register blocks and the spy unit wired in, and with the
receiver, transmitter and reorder fixes of commits 26acf9b to 856d677. The
floorplan was that of the fifth run plus the SDRAM region (X 10 to 70, Y 2
to 23) and the Ethernet region (X 60 to 99, Y 2 to 33).

The netlist was synthesized with `flow/synth.ys` from an export of commit
79e92a2. Its RTL is that commit's, and the flow scripts and constraints of
the run are those of commit 701d121, which changed only the floorplan.
`scripts/copy_check.py` passed (12 of 12 copies). After packing, the image
fills 92% of the logic cells:

```
Info:           TRELLIS_FF:   40928/  83640    48%
Info:         TRELLIS_COMB:   77676/  83640    92%
```

## What happened

The floorplan script constrained every region it knows:

```
floorplan: region receiver[1] X  2- 21 Y 2-25   2908 cells
floorplan: region transmitter[0] X100-124 Y 2-46   6679 cells
floorplan: region transmitter[1] X100-124 Y47-93   6634 cells
floorplan: region tx_shared X100-124 Y 2-93    613 cells
floorplan: region sdram     X 10- 70 Y 2-23   3079 cells
floorplan: region eth       X 60- 99 Y 2-33   8358 cells
```

All four seeds reached nextpnr's strict legaliser (`Strict legalising 70834
cells...`) after about 10 minutes and got no further in the next 15. A fifth
placement (seed 1) with only the receiver and transmitter regions, started
to tell the regions apart, did not get past the same step in 16 minutes
either. The same netlist without any region legalised at once (eighth run).
With 92% of the logic cells used, the cells that no region holds fill the
regions too, and the constrained cells find no room there. The heap placer
says so directly (eighth run, seeds 3 and 4 with the regions):

```
ERROR: Unable to find legal placement for cell 'output_registers.reg_status_LUT4_C' of type
'TRELLIS_COMB' after 187317860 attempts, check constraints and utilisation.
```

The fifth run, at 74%, legalised with the same receiver and transmitter
regions at once. The four seeds were stopped after 25 minutes.

## Not checked

No clock was measured and no picture exists for this run.
