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

``sta_stats``
-------------

STA repeats full-4 and full-6: no global route overflow, the detailed
router's counts per iteration 23,938, 4,498, 3,871, 171, 10, 1, 1, 0,
setup +0.9 ps and hold +15.6 / +6.6 ps at SS / FF in the final stage
(``reports/final_timing.txt``), and a layout picture byte for byte
full-3's (runs/sta_stats_full3_final.png). The detailed route ran from
02:05 to about 06:02, beside the lane's; the views were written at
06:13.

Its whole sign-off run (``signoff run signoff/sta_stats.toml -j 6 --out
build/signoff/sta_stats``, signoff 1.6d, 06:14 to 06:51) ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sta_stats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +0.9 ps and hold +3.0 ps (at FF; +10.8 ps at SS), IR drop
0.279%, cell area 6,905.6 um2 and power 48.9 mW, the figures that
full-3's run with ``--record`` wrote to runs/signoff.csv.

``flt_lane``
------------

Up to the ECO stage the lane repeats full-4 and full-6: setup -21.4 ps
(TNS -29.5 ps) and hold -4.7 / +1.4 ps at SS / FF after the repair at
global routing, and the base route's counts 22,125, 9,608, 8,309, 3,282
... 87, 65, 51, 51, ending at 51 after 22 iterations (at 04:51). The ECO
stage's repair is full-6's again (472 clock nets; 133 cells placed, 274
nets changed; the wires of 28,227 nets destroyed with their guides kept;
466 clock nets keep their wires, FIXED for the route, and 6 whose pins
changed are routed again). Its detailed route counted

    23,473, 4,173, 2,325, 1,432, 1,092, 991, 787, 652, 547, 438, 302,
    228, 164, 84, 61, 40, 30, 246, 134, 62, 50, 39

in its iterations 0 to 21, full-6's counts up to iteration 17, and ended
at 06:49 with 39 violations (``reports/eco_route_drc.rpt``: 21
end-of-line keep-outs, 7 end-of-line spacings, 6 shorts, 4
metal spacings and 1 cut spacing; 22 on M4, 8 on M2, 8 on M5 and 1 on
V4), where full-3's and full-4's stage, with the kept wires ROUTED,
ended at 3. One of them, an M4 short at (67.14, 52.56 um) between
``net6017`` and the kept clock net ``delaynet_12_core_clk``, made the
stage hand that net back to the router (``eco: released to the router:
delaynet_12_core_clk``) and route again, with the other 465 kept wires
still FIXED. That route ran in the router's incremental mode ("guides
tiles" iterations), counted 78, 78, 78, 73, 66, 63, 56, 46 ... 43, and
ended at 07:27 with 43 violations (21 end-of-line keep-outs, 8
end-of-line spacings, 8 shorts, 5 metal spacings, 1 cut spacing; 25 on
M4, 9 on M2, 8 on M5, 1 on V4). Its report still names the same M4 short
between ``net6017`` and ``delaynet_12_core_clk``.

The stage's clock report (``reports/eco_clock.txt``), in part::

    core_clk ss                            before      after
    insertion min                           286.6      269.0
    insertion max                           488.5      491.1
    insertion mean                          338.5      328.6
    port spread                              96.5      104.2
    largest change at a base register                  -41.9  now_q[0]_reg

    clock nets 472
    clock wires kept as they were 465
    clock wires that the router changed 1
      delaynet_12_core_clk                         128.06 um          0 um
    clock nets routed again, since their pins changed 6

So the FIXED wires kept 465 of the 472 clock wires exactly, but the one
clock net handed back to the router has no wire in the database after
the second route (128.06 um before), although the route's report names
it in a short; why was not found. With that net unrouted, the mean
insertion delay at SS reads 9.9 ps lower and the largest change at one
register is 41.9 ps (``now_q[0]_reg``). The stage with ROUTED kept wires
(full-4) ended at 3 violations with 405 of 472 wires kept and the mean
moved by 1.4 ps. The stage then went on to fill and the final database,
which had not finished when this record was written; the lane has no
finished layout with the committed flow, and the top was not started.
