Worst paths page on bad inputs
==============================

``make worst-paths`` must stop, with a message and no page, when a report is
missing or cannot be read, when fewer than five endpoints are found, when our
register-path session is more than 1 ps from sign-off's worst setup, or when the
run's recorded inputs do not match the named commit. We ran it at 8a3c3e4 on a
copy of the sign-off folder of run clean_6059f78 in ``build/worst_bad/``, made
of links with one file changed each time. ``$RUN`` below stands for that run's
build folder, and every run had these settings besides the one shown::

   make worst-paths THREADS=4 WORST_BUILD=$RUN WORST_SIGNOFF_DIR=build/worst_bad/signoff \
     WORST_FLAT_DIR=build/checks/flat WORST_RUN=clean_6059f78 WORST_FLAT_RUN=flat_765cb7b \
     WORST_COMMIT=6059f78 WORST_PAGE=build/worst_bad/page.rst

Every run below ended with exit status 1 from the generator or the session and
2 from make, and left no page. On the unchanged copy the page was written.

Reports
-------

The top's shift hold report at FF removed::

   worst_paths cannot read build/worst_bad/signoff/caraway_ice/timing/shift/FF/hold.rpt: No such file or directory FAIL

The lane's func setup report at SS cut after 40 lines, with a warning line put
into its first path, with its last path removed, with the first slack changed
from 0.0340 to 0.0440 ns, and replaced by the hold report::

   worst_paths build/worst_bad/signoff/ice_lane/timing/func/SS/setup.rpt: a path has no slack line FAIL
   worst_paths build/worst_bad/signoff/ice_lane/timing/func/SS/setup.rpt: line 'Warning: parasitics of net clk are incomplete' is not understood FAIL
   worst_paths build/worst_bad/signoff/ice_lane/timing/func/SS/setup.rpt: 4 endpoints found, 5 asked FAIL
   worst_paths build/worst_bad/signoff/ice_lane/timing/func/SS/setup.rpt: path to u_out.clockgate$_15 has slack 0.044 that its times do not give FAIL
   worst_paths build/worst_bad/signoff/ice_lane/timing/func/SS/setup.rpt: path to u_out.fifo_data[1][36]$_DFFE_PP_ is of type min, not max FAIL

The lane's ``report.json`` removed::

   worst_paths cannot read build/worst_bad/signoff/ice_lane/report.json: No such file or directory FAIL

The flat folder of the release run itself, which has no full path report::

   worst_paths cannot read .../checks/flat/caraway_ice/func_setup_full.rpt: No such file or directory FAIL

Session
-------

The lane's parasitics replaced by the routed lane's extraction from before its
ECO. The session read them with warnings for the nets that the ECO changed, and
its worst setup moved by 3.8 ps::

   worst_paths ice_lane func SS worst setup 30.23 ps
   worst_paths caraway_ice func SS worst setup 28.82 ps
   worst_paths ice_lane: the session's worst setup 30.23 ps is not within 1 ps of sign-off's 34.0 ps FAIL

A build folder without the final netlists (``WORST_BUILD=build/worst_bad``)::

   worst_paths cannot read input 'build/worst_bad/ice_lane/final.v' FAIL

Commit
------

The commit before the lane's ``rsp_ready`` went to 650 ps
(``WORST_COMMIT=615b21f~1``)::

   worst_paths ice_lane: constraints/ice_lane.func.sdc at 401870f differs from the one the run read FAIL
