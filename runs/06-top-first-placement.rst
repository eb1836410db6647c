Top first placement
===================

The top was placed twice in this milestone, both times against the partition's early abstract and its Liberty
view, with the partitions in a row between the SRAM bands.

The first run used the RTL before any timing work. It missed placed timing by almost a period::

   ldpc_top func: WNS -971.7 ps, TNS -683417.2 ps, 3714 failing endpoints

Its worst paths had three causes, read from the report:

- The row syndrome in ``hard_output_packer`` selected one of twelve fixed rotations a bit by a one-hot beat
  select, with each data bit fanning out 36 ways and each select bit 768 ways (2,021 ps of arrival).
- The crossbar's request mapping built ``% 6`` and ``/ 6`` as dividers, about 30 levels into the channel read
  addresses (1,782 ps of arrival).
- The raw resets were bounded at 550 ps including the output budgets, which left 100 ps for a path across the die.

The packer now uses a pipelined barrel rotator per layer and slot, the crossbar maps by residues (12 levels, 377 ps
unplaced), and each raw reset is bounded at one period of its domain.

The second run placed the outline of 677.4 x 419.0 um at 60.5% effective utilization on six threads (PDN 9.5
minutes, placement 16, detailed placement 10). Its netlist was synthesized at 02:57 from a working copy in the
middle of the packer and crossbar rework, so it is a trial and not the committed RTL::

   43780 5.63E+04 cells
   WNS -404.0 ps  TNS -74288.6 ps  failing endpoints 1391
   cells by Vt: LVT 61494, RVT 6676, SLVT 3829 (5.3% SLVT)

The failing endpoints are the packer's ``beat_parity`` registers (123 of the 200 listed), the extrinsic SRAM pins of
groups 2 and 3 (62) and the crossbar (11). The committed RTL (the pipelined rotators and the residue mapping) has
not been placed yet, so the top's placed timing against the target of -56 ps is still open. The same run's shift
report (-3,932 ps) comes from ``scan_en`` meeting the crossing bound of 1,111 ps on its way to fabric flops in the
flow's own report, where ``scan_en`` is released; it is not a shift path and needs its own exception in that
report.
