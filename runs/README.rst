Runs
====

One row per run that reached a stage, newest last. Slacks are at the slow
corner (setup) and fast corner (hold), in ps. A record of each run that
decided something is beside this file.

================================ ============== ======= ====== ====== ========= ===== ============ ============================
Run                              Stage reached  WNS     TNS    Hold   Overflow  DRC   Area (um2)   Record
================================ ============== ======= ====== ====== ========= ===== ============ ============================
txeq_lane, first synthesis       synthesis      -72.7   -3,538 --     --        --    3,624        2026-12-20-first-synthesis
txeq, first synthesis            synthesis      -52.9   -1,230 --     --        --    5,847        2026-12-20-first-synthesis
txeq_lane, first full netlist    placement      +6.2    0      --     0.0998    --    4,157        lane-placement-1
txeq, first full netlist         placement      +48.1   0      --     0.0998    --    7,077        top-placement-1
txeq_lane, second netlist        placement      +23.8   0      --     0.0991    --    4,166        lane-placement-1
txeq, second netlist             placement      +39.8   0      --     0.0985    --    7,087        top-placement-1
txeq, third netlist              placement      +32.9   0      --     0.0999    --    7,086        top-placement-1
txeq_lane, routed                sign-off       +19.8   0      +8.3   0         0     4,252        lane-route-1
txeq, placed lane views          global route   -169.7  -15145 +12.6  0         --    --           top-route-1
txeq, routed lane views          first routed   +18.4   0      +11.2  0         0     7,554        top-route-1
txeq, routed lane views, final   sign-off       +31.4   0      +10.8  0         0     7,642        top-route-1
txeq with lanes, flat            sign-off       +27.6   0      -126.9 --        --    --           flat-timing-1
txeq with lanes, flat, shift     sign-off       +27.6   0      -12.7  --        --    --           flat-timing-1
txeq, denser top power grid      sign-off       -11.0   -11    +11.0  0         --    --           top-ir-1
txeq, loopback shift minimum     sign-off       +16.9   0      +10.5  0         0     7,716        top-ir-1
txeq with lanes, flat, rebuilt   sign-off       +16.5   0      +7.5   --        --    --           flat-timing-1
txeq, whole run, rebuilt         sign-off       +16.9   0      +10.5  0         0     7,716        top-signoff-1
txeq, clean checkout, first      own checks     --      --     --     --        --    --           release-1
txeq_lane, clean checkout        sign-off       +19.8   0      +8.3   --        0     4,252        release-1
txeq, clean checkout             sign-off       +30.3   0      +10.9  --        0     7,590        release-1
txeq with lanes, flat, clean     sign-off       +26.8   0      +8.3   --        --    --           release-1
txeq, clock insertion            own checks     --      --     --     --        --    --           integration-1
txeq, skew schedule, hold cells  own checks     --      --     +10.9  --        --    --           schedule-1
txeq_lane, ECO stage             eco            +18.9   0      +8.8   --        0     --           eco-1
txeq, ECO stage                  eco            +21.5   0      +10.9  --        0     --           eco-1
txeq_lane, planted ECO case      eco            +9.5    0      +11.7  --        0     --           eco-1
txeq_lane, path classes          sign-off       +19.8   0      +8.3   --        --    --           path-classes-1
txeq with lanes, path classes    sign-off       +26.8   0      +8.3   --        --    --           path-classes-1
txeq_lane, two clean builds      GDS            --      --     --     --        --    --           repeat-1
txeq, two clean builds           GDS            --      --     --     --        --    --           repeat-1
txeq, ports from its views       views          +32.1   0      +39.6  --        --    --           views-1
txeq_lane, release 1.0           sign-off       +19.8   0      +8.3   --        0     4,252        release-1.0
txeq, release 1.0                sign-off       +30.3   0      +10.9  --        0     7,590        release-1.0
txeq with lanes, flat, 1.0       sign-off       +26.8   0      +8.3   --        --    --           release-1.0
txeq, shift clock check on 1.0   own checks     --      --     --     --        --    --           release-1.1
txeq, scan clock, candidate      sign-off       +25.0   0      +11.1  --        --    --           release-1.1
txeq, scan clock, second cand.   own checks     +25.0   0      +11.1  --        0     7,581        release-1.1
txeq_lane, release 1.1           sign-off       +19.8   0      +8.3   --        0     4,252        release-1.1
txeq, release 1.1                sign-off       +25.0   0      +11.1  --        0     7,581        release-1.1
txeq with lanes, flat, 1.1       sign-off       +24.9   0      +4.9   --        --    --           release-1.1
txeq, power of 1.1, both runs    sign-off       --      --     --     --        --    --           power-1
txeq, five unit gates            tree           +6.0    0      +11.2  --        --    --           gating-1
txeq, two unit gates, memories   tree           +22.2   0      +10.9  --        --    --           gating-1
txeq, two unit gates, memories   GDS            +21.7   0      +3.4   0         --    --           gating-1
txeq_lane, release 1.2 cand.     sign-off       +19.8   0      +8.3   --        0     4,252        release-1.2-candidate
txeq, release 1.2 candidate      sign-off       +25.2   0      +7.8   --        0     7,673        release-1.2-candidate
txeq with lanes, flat, 1.2 cand. sign-off       +23.8   0      -4.3   --        --    --           release-1.2-candidate
txeq, views with scan hold arcs  sign-off       +29.0   0      +7.3   --        0     7,682        release-1.2
txeq_lane, release 1.2           sign-off       +19.8   0      +8.3   --        0     4,252        release-1.2
txeq, release 1.2                sign-off       +29.0   0      +7.3   --        0     7,682        release-1.2
txeq with lanes, flat, 1.2       sign-off       +27.6   0      +7.2   --        --    --           release-1.2
txeq, FIFO_DROPS ECO, first      sign-off       +6.2    0      +7.2   --        0     7,753        eco-fifo-drops-1
txeq with lanes, flat, ECO       sign-off       +5.7    0      +7.2   --        --    --           eco-fifo-drops-1
txeq, 1.3 clean builds 1 and 2   ECO diff       --      --     --     --        --    --           release-1.3
txeq_fifo_drops, 1.3 build 3     own checks     +6.2    0      +7.2   --        0     7,753        release-1.3
txeq_lane, release 1.3           sign-off       +19.8   0      +8.3   --        0     4,252        release-1.3
txeq, released top, 1.3          sign-off       +29.0   0      +7.3   --        0     7,682        release-1.3
txeq_fifo_drops, release 1.3     sign-off       +6.2    0      +7.2   --        0     7,753        release-1.3
txeq with lanes, flat, 1.3       sign-off       +5.7    0      +7.2   --        --    --           release-1.3
txeq_lane, spares, open clocks   sign-off       --      --     --     --        --    --           spares-1
txeq_lane, spares                sign-off       +19.6   0      +6.9   --        0     4,320        spares-1
txeq, spare flops on the tree    sign-off       +32.9   0      +10.2  --        0     8,102        spares-1
txeq, spare flops tied           sign-off       +33.1   0      +10.4  --        0     8,016        spares-1
txeq, release 1.2's pins         own checks     +24.8   0      +9.4   --        --    --           spares-1
txeq, pins kept, 48 a leaf       sign-off       +31.2   0      +9.8   --        --    8,060        spares-1
txeq_lane, metal-only trial      sign-off       --      --     --     --        0     4,320        spares-1
txeq, clean build of 3a8136e     sign-off       +33.1   0      +10.4  --        0     8,016        release-1.4
txeq, clean build of eb3d8be     path classes   +31.2   0      +9.8   --        0     8,060        release-1.4
txeq_lane, release 1.4           sign-off       +19.6   0      +6.9   --        0     4,320        release-1.4
txeq, release 1.4                sign-off       +31.2   0      +9.8   --        0     8,060        release-1.4
txeq with lanes, flat, 1.4       sign-off       +27.7   0      +6.9   --        --    --           release-1.4
txeq_ro_write, first route       sign-off       +27.0   0      +9.1   --        0     8,060        ro-write-1
txeq_ro_write, widened clocks    sign-off       +31.0   0      +9.8   --        0     8,060        ro-write-1
txeq_ro_write, clean 5e66c94     sign-off       +31.0   0      +9.8   --        0     8,060        release-1.5
txeq_lane, release 1.5           sign-off       +19.6   0      +6.9   --        0     4,320        release-1.5
txeq_ro_write, release 1.5       sign-off       +31.0   0      +9.8   --        0     8,060        release-1.5
txeq with lanes, flat, 1.5       sign-off       +27.7   0      +6.9   --        --    --           release-1.5
txeq_lane, shift entries at 0    sign-off       +19.6   0      +6.9   --        0     4,320        shift-entries-1
txeq_ro_write, shift entries     sign-off       +31.0   0      +9.8   --        0     8,060        shift-entries-1
txeq_lane, placed netlist proof  placement      --      --     --     --        --    --           shift-entries-1
txeq, interface figures          RTL sim        --      --     --     --        --    --           interface-figures-1
================================ ============== ======= ====== ====== ========= ===== ============ ============================

``signoff.csv`` holds the figures that sign-off's record check compares a
run with. The sign-off command writes it (``signoff run signoff/NAME.toml
--record``) after a change that moves them, and it is committed as written.
No make target records, and CI can't.
