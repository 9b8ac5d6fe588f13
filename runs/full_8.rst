Run full-8: the partitions again with the ECO stage's ROUTED clock wires
=======================================================================

The machine was new and its build cache empty, so both partitions were
built again from an empty ``build/``, with the RTL of d85e032 and the
committed flow of 27e9186, whose ECO stage hands the kept clock wires to
the detailed router as ROUTED (as 30b5c4f's did) and stops with an error
when a net whose wire it destroyed or handed over ends its route without
one. ``make LEVEL=flt_lane build/flt_lane/5_2_route.odb`` (seven threads)
and the same for ``sta_stats`` (six threads) started together at 14:17 on
2027-01-01, each followed at its end by ``make LEVEL=<level> gds views``;
the stages before the ECO stage do not read its script, and the second
command redid none of them. Figures are read from the flow's reports
under ``build/<level>/reports`` and its logs.

The aim is a lane from the committed flow with every net routed and no
more router violations than its pending rows allow (full-4: 3 after the
ECO stage), and STA's database and views for the revisions and the top.

``flt_lane``
------------

Up to the ECO stage the lane repeats full-4 and full-7: global route
overflow 360; setup -21.4 ps (TNS -29.5 ps) and hold -4.7 / +1.4 ps at
SS / FF after the repair at global routing; the base route's counts

    22,125, 9,608, 8,309, 3,282, 2,181, 1,761, 1,415, 1,200, 1,045, 850,
    637, 383, 331, 306, 225, 170, 165, 166, 107, 87, 65, 51

ending at 51 after 22 iterations, at 17:55 (about nine minutes an
iteration from the eighth on, slower than full-7's 3 h 16 min to the
same point). The base route's extraction reads setup -42.0 ps (TNS
-161.5 ps) and hold +19.2 / +3.9 ps (``reports/eco_before.txt``).

The ECO stage repeats full-7's repair (472 clock nets; 5 setup endpoints
repaired, 46 hold buffers; 133 cells placed, 274 nets changed; the wires
of 28,227 nets destroyed with their guides kept, 466 clock nets keep
their wires and 6 whose pins changed are routed again), now with the
kept wires ROUTED. Its detailed route started at about 18:00 and counted

    23,473, 4,173, 2,325, 1,466, 1,191, 1,098, 910, 742, 683, 623, 464,
    320, 228, 158, 107, 107, 82

in its iterations 0 to 16, up to 20:01; full-7's route with the kept
wires FIXED had the same counts for iterations 0 to 2 and 1,432 at
iteration 3 (runs/full_7.rst). The route's last five iterations, the
stage's wire check, its clock report, fill, the final database and the
views had not run when this record was committed; the run was stopped
with the session. The lane has no finished layout from the committed
flow, and the top was not started.

The stage's wire check (``make LEVEL=flt_lane net-wires-probe``) on the
base route: 28,695 nets, none of two or more pins without a wire; with
the wire of ``core_clk`` destroyed it names that net
(runs/own_checks.rst).

``sta_stats``
-------------

STA repeats full-4 and full-7: no global route overflow, the detailed
router's counts per iteration 23,938, 4,498, 3,871, 171, 10, 1, 1, 0
(ended at 19:26), setup +0.9 ps and hold +15.6 / +6.6 ps at SS / FF in
the final stage (``reports/final_timing.txt``), and a layout picture
byte for byte full-3's (runs/sta_stats_full3_final.png). Its final
database was written at 19:27 and its views (the three corners' models,
parasitics and latencies, the abstract, netlist and both modes'
constraints) by 19:45. Its sign-off run was not started, since it would
not have finished before this record was committed; full-7's run on a
layout with the same picture and flow figures gave SIGNOFF PASS, 29
checks.
