.. ----------------------------------------------------------------------------
.. index.rst    Table of the layout runs after placement
.. ----------------------------------------------------------------------------

===========================
Layout runs after placement
===========================

Every run starts from the same placed chip (55% of the core after placement
repair, 45,000 cells, 16 scan chains). Timing is the worst functional setup
slack at the slow corner and the worst hold slack at the fast corner, by the
router's own extraction unless marked as sign-off's. Overflow is the global
route's, in tracks over the adjusted capacity. Markers are the router's
design-rule markers at the end of the run. Area is the standard-cell and
macro area without fillers.

The runs are listed in the order they were made.

=======  ==========  ==============  ==========  ==========  ========  =======  =============  ======================
Run      Stage       Setup WNS       Setup TNS   Hold        Overflow  Markers  Area (um2)     Record
=======  ==========  ==============  ==========  ==========  ========  =======  =============  ======================
r1       cts         +1.279 (est.)   0           met         --        --       2,160,657      03-clock-tree-modes
r3       cts         +1.395 (est.)   0           met         --        --       2,163,702      03-clock-tree-modes
r4       route       +1.381 (est.)   0           +0.366      40        12       2,167,942      04-first-route
r5       route       --              --          --          5         68       --             04-first-route
r6       finish      -0.112          -0.248      +0.376      45        0        2,166,676      04-first-route
r6       sign-off    -0.166          -0.312      +0.034      --        --       --             04-first-route
r7       route       --              --          --          --        --       --             05-routed-repair
r8       finish      -0.089          -0.089      +0.370      47        0        2,166,779      05-routed-repair
r9       finish      +1.671          0           +0.379      52        0        2,166,748      05-routed-repair
r9       sign-off    -0.069          -0.069      +0.064      --        --       --             05-routed-repair
r10      sign-off    +0.243          0           +0.060      --        0        2,166,748      06-pins-antenna-signoff
r11      finish      -0.030          -0.030      +0.382      47        0        2,180,445      06-pins-antenna-signoff
r11      sign-off    +0.249          0           +0.077      --        0        2,180,445      06-pins-antenna-signoff
r12      gds         -0.030          -0.030      +0.382      47        0        2,180,445      08-fill-density
f1       sign-off    +0.091          0           +0.078      --        0        2,179,110      07-final-run
rA       finish      +1.684          0           +0.425      358       0        2,179,824      09-clock-power
rB       sign-off    +0.373          0           +0.088      255       0        2,150,380      09-clock-power
f2       sign-off    +0.238          0           +0.081      898       0        2,157,306      12-closure
f3       sign-off    +0.209          0           +0.065      --        0        --             12-closure
f4       sign-off    +0.209          0           +0.065      842       0        2,161,479      12-closure
f5       finish      +1.167          0           +0.310      --        0        --             12-closure
f6       sign-off    +0.300          0           +0.063      836       0        2,162,121      12-closure
rel      sign-off    +0.300          0           +0.063      836       0        2,162,121      13-release
b0       sign-off    +0.300          0           +0.063      --        0        2,162,121      15-pads-capture
t1       sign-off    +0.180          0           +0.084      --        0        2,166,581      15-pads-capture
e1       sign-off    +0.333          0           +0.084      --        0        2,166,610      15-pads-capture
e2       sign-off    --              --          --          --        0        --             15-pads-capture
e3       sign-off    +0.082          0           +0.084      --        0        2,167,751      15-pads-capture
rel11    sign-off    +0.082          0           +0.084      --        0        2,167,751      16-release
rel11r   sign-off    +0.082          0           +0.084      --        0        2,167,751      16-release
s1       sign-off    +0.374          0           +0.083      --        0        2,167,784      17-setup-eco
rel11s   sign-off    +0.374          0           +0.083      --        0        2,167,784      17-setup-eco
rel11sr  sign-off    +0.374          0           +0.083      --        0        2,167,784      17-setup-eco
mut      mutants     --              --          --          --        --       --             14-mutant-release
hk       finish      --              --          --          --        0        2,167,784      18-tool-hooks
rel11h   sign-off    +0.374          0           +0.083      --        0        2,167,784      18-tool-hooks
rel11hr  sign-off    +0.374          0           +0.083      --        0        2,167,784      18-tool-hooks
mut2     mutants     --              --          --          --        --       --             18-tool-hooks
or1      place       -1.279 (est.)   -1164.552   --          0         --       2,065,416      18-tool-hooks
mut3     mutants     --              --          --          --        --       --             19-tool-retry
m3flush  scan flush  --              --          --          --        --       --             19-tool-retry
xdrc     drc         --              --          --          --        --       --             19-tool-retry
fillfix  gds         --              --          --          --        --       --             19-tool-retry
viafix   place       --              --          --          --        --       --             19-tool-retry
xdrc2    drc         --              --          --          --        --       --             19-tool-retry
rel11v   sign-off    +0.374          0           +0.083      --        0        2,167,784      19-tool-retry
rel11vr  sign-off    +0.374          0           +0.083      --        0        2,167,784      19-tool-retry
xdrc3    drc         --              --          --          --        --       --             19-tool-retry
ctsfix   cts         --              --          --          --        --       --             19-tool-retry
or2      cts         --              --          --          --        --       --             19-tool-retry
rel12    sign-off    +0.374          0           +0.083      --        0        2,167,784      20-stuck-at-patterns
rel13    sign-off    +0.374          0           +0.083      --        0        2,167,784      21-stuck-at-coverage
rel14    sign-off    +0.374          0           +0.083      --        0        2,167,784      21-stuck-at-coverage
rel15    sign-off    +0.374          0           +0.083      --        0        2,167,784      21-stuck-at-coverage
mut4     mutants     --              --          --          --        --       --             21-stuck-at-coverage
rel16    eco         -0.680 (s-o)    --          --          --        --       --             22-link-reset-mend
rel17    eco         +0.114 (s-o)    --          --          --        --       --             22-link-reset-mend
rel18    sign-off    +0.331          0           +0.069      --        0        2,168,782      22-link-reset-mend
ndr      gds         +0.104 (s-o)    --          --          --        --       --             22-link-reset-mend
rel19    sign-off    +0.331          0           +0.069      --        0        2,168,782      22-link-reset-mend
cp1      finish      +0.080 (s-o)    --          --          --        0        2,175,073      23-sram-clocks
cp2      finish      +0.283 (s-o)    --          --          --        0        2,169,677      23-sram-clocks
cp3      eco         -0.021 (s-o)    --          --          --        --       --             23-sram-clocks
cp4      finish      +0.190 (s-o)    --          --          --        0        2,173,978      23-sram-clocks
cp5      finish      +0.048 (s-o)    --          --          --        0        2,163,397      23-sram-clocks
rel20    sign-off    +0.277          0           +0.070      --        0        2,163,397      23-sram-clocks
rel21    sign-off    --              --          --          --        --       --             23-sram-clocks
cp6      finish      +0.048 (s-o)    --          --          --        0        2,163,397      23-sram-clocks
rel22    sign-off    +0.277          0           +0.059      --        0        2,163,397      23-sram-clocks
m24      mutants     --              --          --          --        --       --             24-marker-release-test
m26      mutants     --              --          --          --        --       --             24-marker-release-test
rel24    sign-off    +0.277          0           +0.059      --        0        2,163,397      24-marker-release-test
xdrc4    drc         --              --          --          --        0        --             24-marker-release-test
ant4     antenna     --              --          --          --        0        --             24-marker-release-test
o25      gds         --              --          --          --        --       --             25-pad-vias-ring-space
rel25    sign-off    --              --          --          --        --       --             25-pad-vias-ring-space
cut25    drc         --              --          --          --        --       --             25-pad-vias-ring-space
ecof26   eco         +0.026          --          --          --        --       --             26-eco-limits
q26      sign-off    +0.223          0           +0.069      --        --       --             26-eco-limits
rel26a   sign-off    +0.223          0           +0.069      --        0        2,169,074      26-eco-limits
rel26    sign-off    +0.223          0           +0.069      --        0        2,169,074      26-eco-limits
cut26    drc         --              --          --          --        --       --             26-eco-limits
cut26e   drc         --              --          --          --        --       --             26-eco-limits
ant26    antenna     --              --          --          --        0        --             26-eco-limits
xdrc26   drc         --              --          --          --        --       --             26-eco-limits
=======  ==========  ==============  ==========  ==========  ========  =======  =============  ======================

Run r10 is the first built with `make gds` from the placed chip, r11 adds the
SRAM antenna diodes and the decap fillers. Runs r5 and r7 did not finish: r5 was stopped at 68 markers after six
minutes of detailed routing, and r7 ended with an internal error of the
router in its routed repair. Estimated figures (est.) come from placement
parasitics before routing.

Runs rA and rB start from f1's placement (the frozen RTL) and differ only in
the clock tree's slew aim. Their global routes end with 255 to 358 tracks of
overflow on the adjusted capacity, all within the real track count.

Runs f2 to f6 and rel follow the closure of the frozen RTL: f2, f4 and rel
are clean clones built from synthesis by ``make gds`` or ``make signoff``,
while f3, f5 and f6 restart from an earlier placement. Run rel repeats f6's
layout exactly and is the release.

Run f1 was the final layout before them: a clean clone of commit fd746d7 built from
synthesis to GDS by ``make gds`` and judged by the sign-off command. Its
hold figure is the worst of all modes and corners (shift, fast corner).

Runs b0 to e3 and rel11 belong to release 1.1. Run b0 rebuilds release 1.0
(commit 4e99da1) and judges it with the capture mode. Run t1 is the trial
with the ``pm_pad`` ports and capture repair. Runs e1 to e3 take t1's
placement through the new ECO stage, e2 and e3 with the clock trees aimed
at 0.22 ns. Run rel11 is a clean clone built by ``make signoff`` and repeats
e3's layout exactly, and rel11r applies the release bars to its build. The sign-off run of e2 was stopped after its electrical
check failed on two SRAM clock pins. The hold figures of these runs are the
worst of all four modes, and their overflow was not read.

Run s1 takes rel11's routed database through the ECO stage that times on
sign-off's parasitics and sizes cells for setup. Run rel11s is a clean clone
built by ``make signoff`` that repeats s1's layout, and rel11sr applies the
release bars to its build.

Run mut is no layout run. It judges the mutation check of the frozen RTL
at the release bar, and is listed for its record.

Run hk is a clean clone built by ``make finish`` with the layout tool's own
commands moved into hooks; every layout file equals rel11s's, and it was not
judged by the sign-off command. Run rel11h is a clean clone built by ``make
signoff`` that repeats rel11s's layout with the hooks and the bench's BIST
start bound, and rel11hr applies the release bars to its build. Run mut2, like mut, is the mutation check alone, on rel11s's
build. Run or1 is the flow on OpenROAD with the layout tool's hooks left
out; it stopped in the clock tree stage, and its figures are those of the
placement stage (design area with fillers aside, as OpenROAD reports it).

Runs mut3 to xdrc3 belong to the retry of the items that sign-off could not
serve and to the kit's extra DRC rules. Run mut3 is the mutation check alone
on rel11h's commit, and m3flush the scan flush check on rel11h's final
netlist with mutant 3's fault planted; neither is a layout run. Runs xdrc,
xdrc2 and xdrc3 are sign-off's DRC with the kit's extra rules turned on in a
scratch clone: xdrc on rel11h's package, xdrc2 on rel11h's layout with the
new fill (cut off before its verdict) and xdrc3 on rel11v's package. Run
fillfix is the new fill on rel11h's sealed GDS, and viafix the floorplan and
placement with the bond pads' via arrays removed. Run rel11v is a clean
clone built by ``make signoff`` with both mends, and rel11vr applies the
release bars to its build. Run ctsfix rebuilt the clock tree stage alone in
a copy of rel11v's build, after the fix to the test clock balance; its DEF
equals rel11v's. Run or2 is the flow on OpenROAD again, stopped in the clock
tree stage's setup repair. Run rel12 is release 1.2's ``make signoff`` from a
clean clone, with the layout of rel11v and the stuck-at patterns added. Run
rel13 is the same with the patterns of Run 21, whose coverage check could not
read the generator's report, and rel14 the same again after that check's
fix. Run rel15 is the same build of the release's last code commit, after
the generator's and the bench's repeated code was joined. Run mut4 is the
mutation check alone on rel13's commit, for mutant 3,
which the sign-off command could not decide before.

Runs rel16 to rel19 build the layout of release 1.3 from the mended RTL
(Run 22). Runs rel16 and rel17 stopped in the ECO stage, whose worst setup on
sign-off's parasitics is marked (s-o). Run rel18 is ``make signoff`` from a
clean clone with the ECO stage's eight slew rounds, and rel19 the same from
the later commit with the package views of rel18, which rebuilt rel18's
layout byte for byte. Run ndr is rel18's placement with double spacing on
half the clock tree's levels, taken to the power check.

Runs cp1 to cp5 rebuild the clock trees of rel19's placement with the SRAM
clocks taken off the balanced tree in several ways (Run 23), each taken to
the power and clock tree checks, and cp3 stopped in the ECO stage. Run rel20
is ``make signoff`` from a clean clone with the flow of cp5, whose layout it
rebuilt. It failed sign-off on a netlist name clash, two DRC markers of the
metal fill and stale package views. Run rel21 was stopped in sign-off, and
cp6 built the corrected layout and views. Run rel22 is ``make signoff`` from
a clean clone of the corrected flow.

Runs m24 and m26 are the mutation check alone, before and after the marker
test of Run 24. Run rel24 is ``make signoff`` from a clean clone with that
test, and it rebuilt rel22's layout. Runs xdrc4 and ant4 are the kit's extra
DRC rules and a stricter antenna deck, run by hand on rel24's package.

Run o25 is ``make gds`` of release 1.4's commit f656ec8 in a clean clone,
4 threads, for the kit's decks on its pad ring. Run rel25 is ``make
signoff`` from a clean clone of commit 3533a83, with the rings 5 um apart;
it failed sign-off on one SRAM output's capacitance, and its timing figures
were not read into this table. Run cut25 is the kit's decks on cuts of
rel25's pad ring.

Run ecof26 is the ECO stage with its limit repair commented out, in a
scratch copy of the flow on the routed database of commit c8dd1ac; it stopped
on the SRAM output over its limit, as the stage must. Run q26 is ``signoff
run --only slack,electrical`` on the package of the main build of c8dd1ac,
which showed the capacitance row of the pending list with nothing under it.
Runs rel26a and rel26 are ``make signoff`` from clean clones of commit
ddaf5eb, with the ECO stage's repair of slew and capacitance limits; they
built the same layout, and rel26 is the release run of release 1.5 (rel26a
could not compare the specification's lock). Runs cut26 and cut26e are the
kit's decks on cuts of the pad ring and the flat TopMetal2 check, ant26 the
stricter antenna deck, and xdrc26 the kit's extra DRC rules, all by hand on
the same layout.

RTL freeze
==========

The RTL was frozen at commit 5ff0e35, after the second level of clock
gating and with the SRAM macros on the ungated clock. Every layout figure in
the README comes from that RTL. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded here with it.

The only change since is at the top level, for release 1.1: the ports
``pm_pad[0]`` and ``pm_pad[1]`` on the pad pins of the two reserved analog
pads (commit 92aa4d9). Its reason is the review of release 1.1 in the
Kerrville-XPT Design Review (findings R19 and R20): the process monitor in the
keep-out needs both pads bonded, and a bond pad without a net counts as a
short. Nothing inside the chip joins the ports, and no other RTL changed.

Release 1.3 changes ``frame_timer``, ``link_rx``, ``link_datapath``,
``page_control`` and ``path_engine`` (commits 238be43 and 9b06985). Its reason
is three faults found at the chip's ports against the Kerrville-XPT Interface
Specification, listed as findings R24 to R26 of the Kerrville-XPT Design
Review, each with a bench run that failed on the frozen RTL (Run 22).
