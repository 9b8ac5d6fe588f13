Run full-7: the partitions again with the ECO stage's FIXED clock wires
=======================================================================

The machine was new and its build cache empty, so both partitions were
built again from an empty ``build/``, with the RTL of d85e032 and the
committed flow of 02f23e6: 90997b8's flow (full-6's), whose ECO stage
script differs only in its header comment. ``make LEVEL=flt_lane gds
views`` (seven threads) and ``make LEVEL=sta_stats gds views`` (six
threads) started together at 01:35 on 2027-01-01. Figures are read from
the flow's reports under ``build/<level>/reports`` and its logs.

The aim is the lane's ECO stage with FIXED kept clock wires to its end,
which full-6 did not reach, and its clock report: how many of the kept
clock wires change, which kept clock nets the stage hands back to the
router, and the insertion delay before and after.

At this record's writing both partitions had passed their clock tree
stage, at full-6's pace; nothing else is measured yet.
