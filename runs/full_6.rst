Run full-6: the partitions with the ECO stage's FIXED clock wires
==================================================================

The build cache was empty again, so both partitions were built from an
empty ``build/`` with the committed flow of 90997b8, whose ECO stage is
ff3ce64's: the kept clock nets' wires are written as FIXED for the
stage's detailed route and as ROUTED after it, and a kept clock net that
a violation still names when the route ends is given back to the router
for one more route (``reports/eco_released_clock_nets.txt``). The RTL is
d85e032's, as in full-4. ``make LEVEL=flt_lane gds views`` (seven
threads) and ``make LEVEL=sta_stats gds views`` (six threads) started
together at 20:29 on 2026-12-31. Figures are read from the flow's reports
under ``build/<level>/reports``, its logs and the named sign-off runs.

``sta_stats``
-------------

STA's own flow keeps the ECO stage off, so nothing in it changed since
full-4, and the build repeats full-4: no global route overflow, the
detailed router's counts per iteration 23,938, 4,498, 3,871, ... 10, 1,
1, 0 (full-4's), setup +0.9 ps and hold +15.6 / +6.6 ps at SS / FF in the
final stage, and a layout picture byte for byte full-3's
(runs/sta_stats_full3_final.png). Its detailed route took about 3 h 40
min here beside the lane's, against about 2 h 30 min for the whole
partition in full-2; the routes of this machine were not timed further.

Its whole sign-off run (``signoff run signoff/sta_stats.toml``, six
threads) started at about 01:05 on 2027-01-01 and had passed lock, rtl,
coverage and power when the machine stopped; its verdict was not seen,
and its report was lost with the build cache.

``flt_lane``
------------

Up to the ECO stage the lane repeats full-4: global route overflow 360,
setup -21.4 ps and hold -4.7 / +1.4 ps at SS / FF after the repair at
global routing, and 51 violations after the base route's 22 iterations.
The ECO stage's repair is full-3's and full-4's again (133 cells placed,
274 nets changed; 466 clock nets keep their wires, 6 whose cells the
repair resized or moved are routed again, and the wires of 28,227 other
nets are destroyed with their guides kept).

The difference is the route of those nets. With the 466 kept clock wires
FIXED the detailed router counted

    23,473, 4,173, 2,325, 1,432, 1,092, 991, 787, 652, 547, 438, 302,
    228, 164, 84, 61, 40, 30, 246

in its iterations 0 to 17 (iteration 17 at 01:22 on 2027-01-01), where full-3's stage, with the kept wires ROUTED, went 18,415, 4,064,
2,263 ... 82, 43, 23, 23, 3, 3 over the same 22 iterations and full-4's
ended at 3 as well. A FIXED wire is an obstacle that the router does not
rip up, so the data nets that a kept clock wire crowds go round it or
stay in violation.

The machine stopped during iteration 18, with the build
cache, so the route's end, the clock nets released to the router, the
stage's clock report and the lane's final database were not seen. Full-7
(runs/full_7.rst) runs the same flow again.
