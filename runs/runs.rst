Runs
====

One line a run and level. Slack is at SS with 5% derates and 27 ps setup uncertainty (hold at FF with 8 ps), from
the flow's own reports unless the line says sign-off. Placement timing uses estimated wires and ideal clocks. Area is
standard-cell area from the flow's report.

==================  ==========  ===========  ============  =========  ==========  =========  ========  =====  ==========
Run                 Commit      Level        Stage         WNS (ps)   TNS (ns)    Hold (ps)  Overflow  DRC    Area (um2)
==================  ==========  ===========  ============  =========  ==========  =========  ========  =====  ==========
first-synthesis     fda4374     grd_lane     synthesis     +295.5     0           n/a        n/a       n/a    n/a
first-synthesis     fda4374     grd_merge    synthesis     +88.9      0           n/a        n/a       n/a    n/a
first-synthesis     fda4374     grd_slice    synthesis     +155.9     0           -14        n/a       n/a    n/a
placement           185a16f     grd_lane     placement     +98.0      0           +40.1      0         n/a    6,061
placement           185a16f     grd_merge    placement     -124.6     -5.19       +40.3      0         n/a    9,360
placement           185a16f     grd_slice    placement     -1,712.5   -65.2       -1,236.6   9,327     n/a    n/a
lane-route          186fad6     grd_lane     route         -18.6      -0.020      +4.8       0         0      6,477
lane-route          186fad6     grd_lane     ECO, final    -4.1       -0.007      +7.9       0         0      6,486
lane-signoff        186fad6     grd_lane     sign-off      -4.1       -0.006      +7.9       n/a       0      6,486
lane-rerun          ef7dade     grd_lane     placement     +110.0     0           +40.1      0         n/a    6,109
lane-rerun          75d5a2b     grd_lane     route         -18.7      -0.042      +3.6       0         0      6,510
lane-rerun          75d5a2b     grd_lane     ECO, final    +36.2      0           +8.1       0         0      6,522
merge-route         ef7dade     grd_merge    placement     -45.1      -0.31       +38.1      0         n/a    9,436
merge-route         75d5a2b     grd_merge    route         -18.8      -0.068      +1.7       0         0      9,905
merge-route         75d5a2b     grd_merge    ECO, final    +16.7      0           +8.6       0         0      9,922
slice-trial         ef7dade     grd_slice    placement     -271.5     -10.3       +29.5      9,100     n/a    n/a
slice-trial         75d5a2b     grd_slice    clock tree    -88.1      -0.21       +8.4       n/a       n/a    n/a
slice-route         9f83713     grd_slice    placement     -98.8      -12.4       +29.7      10,155    n/a    74,745
slice-route         9f83713     grd_slice    clock tree    +6.1       0           +9.8       n/a       n/a    74,854
slice-route         9f83713     grd_slice    route, final  -81.2      -0.27       -2.6       16,322    119    74,962
signoff-first       75d5a2b     grd_lane     sign-off      +36.2      0           +8.1       n/a       0      6,522
signoff-first       75d5a2b     grd_merge    sign-off      +16.7      0           +8.6       n/a       0      9,922
signoff-first       9f83713     grd_slice    sign-off      -81.2      -0.28       +1.0       n/a       120    74,962
clean-rebuild       4b7756b     grd_lane     placement     +110.0     0           +40.1      0         n/a    6,109
clean-rebuild       4b7756b     grd_lane     ECO, final    +36.2      0           +8.1       0         0      6,522
clean-rebuild       4b7756b     grd_merge    placement     -45.1      -0.31       +38.1      0         n/a    9,436
clean-rebuild       4b7756b     grd_merge    ECO, final    +16.7      0           +8.6       0         0      9,922
clean-rebuild       4b7756b     grd_slice    placement     +16.8      0           +28.8      n/a       n/a    74,743
clean-rebuild       4b7756b     grd_slice    route, final  -101.5     -0.54       -7.1       12,418    0      75,440
flush-stations      73ba322     grd_slice    placement     +6.9       0           +28.8      276       n/a    75,111
flush-stations      73ba322     grd_slice    clock tree    -6.4       -0.014      +8.8       n/a       n/a    75,703
flush-stations      f72fb3b     grd_slice    clock tree    -5.7       -0.018      +9.2       n/a       n/a    75,604
flush-stations      f72fb3b     grd_slice    global route  -324.6     -3.94       +10.1      0         n/a    75,783
flush-stations      f72fb3b     grd_slice    route, final  -313.8     -5.96       -6.7       0         3      75,783
lane-clock          e843eff     grd_lane     route         -16.5      -0.071      +3.5       0         0      6,564
strip-trial         ca826da     grd_slice    global route  n/a        n/a         n/a        0         n/a    75,104
strip-rebuild       39ecd11     grd_lane     placement     +8.0       0           +40.1      0         n/a    6,108
strip-rebuild       39ecd11     grd_lane     ECO, final    +24.8      0           +6.6       0         0      6,565
strip-rebuild       3eb7740     grd_lane     sign-off      +24.8      0           +6.6       n/a       0      6,565
strip-rebuild       39ecd11     grd_merge    placement     -45.1      -0.31       +38.1      0         n/a    9,435
strip-rebuild       39ecd11     grd_merge    ECO, final    +25.6      0           +3.0       0         0      9,907
strip-rebuild       3eb7740     grd_merge    sign-off      +25.6      0           +3.0       n/a       0      9,907
strip-rebuild       d51dd4e     grd_slice    placement     +42.7      0           +28.8      n/a       n/a    75,139
strip-rebuild       d51dd4e     grd_slice    clock tree    +16.9      0           +9.6       n/a       n/a    75,612
strip-rebuild       d51dd4e     grd_slice    global route  -64.9      -0.14       +10.0      0         n/a    75,622
strip-rebuild       5260454     grd_slice    global route  +15.4      0           +10.1      0         n/a    75,575
strip-rebuild       5260454     grd_slice    route, final  +35.2      0           +7.2       0         2      75,587
strip-rebuild       7db98b8     grd_slice    sign-off      +44.7      0           +7.2       n/a       2,517  75,587
stack-pitch         b7d3c29     grd_slice    placement     +47.1      0           +28.8      n/a       n/a    75,120
stack-pitch         b7d3c29     grd_slice    clock tree    +9.5       0           +18.1      n/a       n/a    75,735
stack-pitch         b7d3c29     grd_slice    global route  +15.7      0           +10.1      0         n/a    75,749
stack-pitch         b7d3c29     grd_slice    route, final  +33.8      0           +12.0      0         4      75,760
stack-pitch         b7d3c29     grd_slice    sign-off      +38.3      0           +12.0      n/a       0      75,760
release-1.0         da4a0c6     grd_lane     ECO, final    +24.8      0           +6.6       0         0      6,565
release-1.0         da4a0c6     grd_lane     sign-off      +24.8      0           +6.6       n/a       0      6,565
release-1.0         da4a0c6     grd_merge    ECO, final    +25.6      0           +3.0       0         0      9,907
release-1.0         da4a0c6     grd_merge    sign-off      +25.6      0           +3.0       n/a       0      9,907
release-1.0         da4a0c6     grd_slice    placement     +47.1      0           +28.8      n/a       n/a    75,120
release-1.0         da4a0c6     grd_slice    clock tree    +9.5       0           +18.1      n/a       n/a    75,735
release-1.0         da4a0c6     grd_slice    global route  +15.7      0           +11.5      0         n/a    75,745
release-1.0         da4a0c6     grd_slice    route, final  +31.1      0           +13.1      0         2      75,753
release-1.0         da4a0c6     grd_slice    sign-off      +39.6      0           +12.8      n/a       0      75,753
three-row           b97695c     grd_slice    placement     +31.2      0           +28.8      n/a       n/a    75,121
three-row           b97695c     grd_slice    clock tree    +11.8      0           +17.9      n/a       n/a    75,729
three-row           b97695c     grd_slice    global route  +14.1      0           +11.2      0         n/a    75,742
three-row           b97695c     grd_slice    route only    +22.0      0           +15.9      0         5      75,742
keepout             n/a         grd_slice    placement     +19.7      0           +28.8      n/a       n/a    75,121
keepout             n/a         grd_slice    clock tree    +2.9       0           -0.4       n/a       n/a    75,727
keepout             n/a         grd_slice    global route  +16.1      0           +10.1      0         7      75,737
keepout             1606075     grd_slice    placement     +43.7      0           +28.8      n/a       n/a    75,125
keepout             1606075     grd_slice    clock tree    +13.0      0           +17.7      n/a       n/a    75,729
keepout             1606075     grd_slice    global route  +14.7      0           +11.0      0         43     75,737
pin-bands           b160a45     grd_lane     placement     -12.0      -0.012      +24.8      0         n/a    6,108
pin-bands           239722d     grd_lane     ECO, final    +21.7      0           +8.9       0         0      6,601
pin-bands           239722d     grd_lane     sign-off      +21.7      0           +8.9       n/a       0      6,601
pin-bands           b160a45     grd_merge    placement     -31.8      -0.168      +40.5      0         n/a    9,436
pin-bands           b160a45     grd_merge    ECO, final    +26.7      0           +8.4       0         0      9,909
pin-bands           239722d     grd_merge    sign-off      +26.7      0           +8.6       n/a       0      9,909
pin-bands           b160a45     grd_slice    placement     +49.9      0           +28.8      n/a       n/a    75,129
pin-bands           b160a45     grd_slice    clock tree    +36.5      0           +2.7       n/a       n/a    75,720
pin-bands           b160a45     grd_slice    global route  +16.6      0           +10.3      0         0      75,727
pin-bands           239722d     grd_slice    global route  +16.6      0           +10.5      0         0      75,723
pin-bands           239722d     grd_slice    ECO, final    +33.6      0           +10.6      0         0      75,725
pin-bands           649fc72     grd_slice    sign-off      +33.6      0           +10.6      n/a       n/a    75,725
rederive            cf904c4     grd_slice    sign-off      +33.6      0           +10.6      n/a       0      75,725
rederive            cf904c4     grd_lane     placement     -12.0      -0.012      +14.8      0         n/a    6,108
rederive            cf904c4     grd_lane     ECO, final    +32.9      0           +9.2       0         0      6,594
rederive            cf904c4     grd_lane     sign-off      +32.9      0           +9.2       n/a       0      6,594
rederive            cf904c4     grd_merge    placement     -38.2      -1.126      +20.7      0         n/a    9,436
rederive            cf904c4     grd_merge    ECO, final    +8.5       0           +8.2       0         0      9,899
rederive            cf904c4     grd_merge    sign-off      +8.5       0           +8.2       n/a       0      9,899
rederive            cf904c4     grd_slice    placement     +49.9      0           +28.8      n/a       n/a    75,128
rederive            cf904c4     grd_slice    clock tree    +36.5      0           +2.7       n/a       n/a    75,717
rederive            cf904c4     grd_slice    global route  +16.6      0           +10.3      0         0      75,722
rederive            cf904c4     grd_slice    ECO, final    +44.0      0           +11.4      0         0      75,729
rederive            cf904c4     grd_slice    sign-off      +44.0      0           +11.4      n/a       0      75,729
release-1.1         328a367     grd_lane     placement     +18.0      0           +14.8      0         n/a    6,108
release-1.1         328a367     grd_lane     ECO, final    +14.1      0           +9.3       0         0      6,636
release-1.1         328a367     grd_lane     sign-off      +14.1      0           +3.6       n/a       0      6,636
release-1.1         328a367     grd_merge    placement     -53.2      -2.082      +15.7      0         n/a    9,436
release-1.1         328a367     grd_merge    ECO, final    -0.8       -0.001      -4.6       0         0      9,903
release-1.1         328a367     grd_merge    sign-off      -0.8       -0.001      -9.3       n/a       0      9,903
release-1.1         328a367     grd_slice    placement     +49.9      0           +28.8      n/a       n/a    75,128
release-1.1         328a367     grd_slice    clock tree    +34.7      0           +2.4       n/a       n/a    75,715
release-1.1         328a367     grd_slice    global route  +15.6      0           +10.7      0         0      75,723
release-1.1         328a367     grd_slice    ECO, final    +46.9      0           +9.9       0         0      75,730
release-1.1         328a367     grd_slice    sign-off      +46.9      0           +9.9       n/a       0      75,730
release-1.1b        051f58a     grd_lane     placement     +18.0      0           +14.8      0         n/a    6,108
release-1.1b        051f58a     grd_lane     ECO, final    +24.2      0           +8.7       0         0      6,618
release-1.1b        051f58a     grd_lane     sign-off      +24.2      0           +8.7       n/a       0      6,618
release-1.1b        051f58a     grd_merge    placement     -53.2      -2.082      +15.7      0         n/a    9,436
release-1.1b        051f58a     grd_merge    ECO, final    +4.3       0           +7.3       0         0      9,944
release-1.1b        051f58a     grd_merge    sign-off      +4.3       0           +8.3       n/a       0      9,944
release-1.1b        051f58a     grd_slice    placement     +49.9      0           +28.8      n/a       n/a    75,129
release-1.1b        051f58a     grd_slice    clock tree    +34.7      0           +2.4       n/a       n/a    75,871
release-1.1b        051f58a     grd_slice    global route  +15.6      0           +20.0      0         0      75,881
release-1.1b        051f58a     grd_slice    ECO round 1   +46.5      0           +19.5      0         0      n/a
crossings-a         n/a         grd_slice    global route  +16.0      0           +20.0      0         0      75,726
crossings-b         n/a         grd_slice    clock tree    +34.7      0           +2.4       n/a       n/a    75,868
crossings-b         n/a         grd_slice    global route  +15.6      0           +20.0      0         0      75,876
crossings-b         n/a         grd_slice    ECO, final    +46.6      0           +19.2      0         0      75,879
m6-supply           985a3ac     grd_slice    clock tree    +34.7      0           +2.4       n/a       n/a    75,871
m6-supply           985a3ac     grd_slice    global route  +15.5      0           +20.0      0         0      75,876
eco-rounds-a        985a3ac     grd_slice    ECO round 1   +48.8      n/a         +17.2      0         0      75,885
eco-rounds-b        985a3ac     grd_slice    ECO, final    +43.6      n/a         +19.4      0         0      75,880
eco-rounds-d        cc4afec     grd_slice    ECO, final    +45.4      n/a         +19.3      0         0      75,880
release-1.1c        985a3ac     grd_lane     ECO round 1   -82.9      n/a         +8.5       0         0      6,617
release-1.1c        985a3ac     grd_merge    ECO, final    +12.2      n/a         +6.9       0         0      9,944
release-1.1e        8f686ca     grd_lane     placement     +18.0      0           +14.8      0         n/a    6,108
release-1.1e        8f686ca     grd_lane     ECO, final    +24.2      0           +8.7       0         0      6,618
release-1.1e        8f686ca     grd_lane     sign-off      +24.2      0           +8.7       n/a       0      6,618
release-1.1e        8f686ca     grd_merge    placement     -53.2      -2.082      +15.7      0         n/a    9,436
release-1.1e        8f686ca     grd_merge    ECO, final    +8.4       0           +7.2       0         0      9,946
release-1.1e        8f686ca     grd_merge    sign-off      +8.4       0           +7.2       n/a       0      9,946
release-1.1e        8f686ca     grd_slice    placement     +49.9      0           +28.8      n/a       n/a    75,129
release-1.1e        8f686ca     grd_slice    clock tree    +34.7      0           +2.4       n/a       n/a    75,871
release-1.1e        8f686ca     grd_slice    global route  +15.5      0           +20.0      0         0      75,876
release-1.1e        8f686ca     grd_slice    ECO, final    +46.1      0           +19.2      0         0      75,880
release-1.1e        8f686ca     grd_slice    sign-off      +46.1      0           +19.2      n/a       0      75,880
release-1.2a        efc9ca4     grd_lane     placement     +18.0      0           +14.8      0         n/a    6,108
release-1.2a        efc9ca4     grd_lane     ECO, final    +24.2      0           +8.7       0         0      6,618
release-1.2a        efc9ca4     grd_lane     sign-off      +24.2      0           +8.7       n/a       0      6,618
release-1.2a        efc9ca4     grd_merge    placement     -53.2      -2.082      +15.7      0         n/a    9,436
release-1.2a        efc9ca4     grd_merge    ECO, final    +8.4       0           +7.2       0         0      9,946
release-1.2a        efc9ca4     grd_merge    sign-off      +8.4       0           +7.2       n/a       0      9,946
release-1.2a        efc9ca4     grd_slice    placement     +41.8      0           +29.4      n/a       n/a    75,132
release-1.2a        efc9ca4     grd_slice    clock tree    +20.5      0           +19.9      n/a       n/a    75,882
release-1.2a        efc9ca4     grd_slice    ECO, final    +38.6      0           +19.9      0         0      75,886
release-1.2a        efc9ca4     grd_slice    sign-off      +38.6      0           +18.1      n/a       0      75,886
scan-repair         fb93de0     grd_slice    clock tree    +34.7      0           +2.4       n/a       n/a    75,872
scan-repair         fb93de0     grd_slice    global route  +15.5      0           +20.0      0         0      75,876
scan-repair         fb93de0     grd_slice    ECO, final    +42.6      0           +19.1      0         0      75,881
scan-repair         fb93de0     grd_slice    sign-off      +42.6      0           +19.1      n/a       0      75,881
==================  ==========  ===========  ============  =========  ==========  =========  ========  =====  ==========

The slice's figures of the placement run are not meaningful: its partitions were timed from views written before their
clock trees existed (see the placement record). The slice's placement lines of slice-trial and slice-route use ideal
clocks, which count each partition's insertion delay against the paths that leave it. Its overflow is that of global
route with the first pass's settings, which went on past it. Records of the runs that decided something: first-synthesis.rst,
placement.rst, function-checks.rst, lane-route.rst, merge-route.rst, lane-signoff.rst, lane-rerun.rst,
slice-trial.rst, slice-route.rst, signoff-first.rst, rtl-freeze.rst, clean-rebuild.rst, flush-stations.rst,
lane-clock.rst, strip-trial.rst, strip-rebuild.rst, stack-pitch.rst, release-1.0.rst, keepout.rst, pin-bands.rst, rederive.rst, release-1.1.rst and crossings.rst. The flush-stations placement overflow is the placement stage's own estimate, and its global-route
line is after repair, with the overflow of the route stage's global route; its final line skips the ECO stage. The route lines are after extraction. The
slice-trial lines rest on trial views of the partitions and are estimates. The strip-trial line rests on the
partitions' placement-stage abstracts and gives overflow and area only. The strip-rebuild slice lines at d51dd4e are its
first attempt, stopped in its ECO stage, and those at 5260454 its second; their global-route lines are after
repair. The DRC column of a sign-off line counts the deck's judged markers. The stack-pitch lines are its two-row layout, built
on the strip-rebuild partitions; its sign-off ran without --record.
The three-row lines are the stack-pitch record's three-cut layout; its "route only" line is that routed database
finished without its ECO stage (``ECO_SKIP_grd_slice=1`` in a scratch checkout) for a sign-off run of the layout
and timing groups, and is no layout of the flow. The keepout lines' DRC column on the global-route line is the
route stage's violation count; the line at n/a is a work tree between b188a3f and 1606075 (M7 not yet obstructed).
The pin-bands slice lines at b160a45 are its first layout on the new partitions, with the lane before its ECO slew
margin, stopped in its ECO stage; those at 239722d are the finished layout on the signed-off partitions. The DRC
column of their global-route lines is the route stage's violation count. The slice's sign-off line is a run of
routing, electrical, slack and clocks only. The rederive line at cf904c4 is a whole sign-off run of that same
layout (SIGNOFF OPEN on the two pending slew pins; DRC on the check's 202 sampled windows). The other rederive
lines are both partitions and the slice built again at cf904c4 on the re-derived budgets; their sign-off lines are
whole recorded runs (SIGNOFF PASS at each level).
The release-1.2a lines are the clean build of efc9ca4, with the APB bridge's reset mend: SIGNOFF PASS at all three levels, every own check but the flat margins (release-1.2.rst). The release-1.1e lines are the fifth clean build of release 1.1, at 8f686ca, the first with SIGNOFF PASS at all three levels (release-1.1.rst). The scan-repair lines are a scratch build of the slice from release-1.1e's placement and partitions with fb93de0's repair constraints; its sign-off line is a whole run that failed only levels and record for the partition runs missing from its folder (release-1.1.rst). The release-1.1b lines are the second clean build of release 1.1, at 051f58a (release-1.1.rst); the slice stopped in its ECO stage's second round, and its ECO line is the first round judged on its own extraction. The m6-supply lines are a scratch build of the slice from release-1.1b's partitions and inputs with 985a3ac's flow scripts, the slice obstructing M5 over the lanes (m6-supply.rst). The eco-rounds lines are ECO stages run from release-1.1b's route database (a) and from m6-supply's (b, d), judged on their own extraction (eco-rounds.rst); a stopped after its first round by its progress rule. The release-1.1c lines are the third clean build of release 1.1, at 985a3ac, stopped after the lane's ECO stage failed by its progress rule. The crossings-a and crossings-b lines are scratch builds of the slice from release 1.1's partitions, clock tree (crossings-a) and placement (crossings-b), with main's flow scripts between 90878a6 and 051f58a (crossings.rst). The release-1.1 lines are the clean build of 328a367 (release-1.1.rst); the merge's sign-off hold is the shift
mode's at FF, where it failed.
The merge's lines at b160a45 were built again at 239722d (its ECO stage reran for the changed script) with the same
figures.
