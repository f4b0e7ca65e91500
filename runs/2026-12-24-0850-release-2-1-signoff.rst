Release 2.1 sign-off
====================

One ``make -j 2 signoff SIGNOFF_RECORD=--record`` on a clean clone of commit 61d124f, with build/ a link to an empty
folder, from 08:50 to 10:01 UTC (4,242 s, exit code 0). It built release 1.1's levels, the ECO into release 1.2's top
and the grade's two levels to GDS, ran the grade's bench at 800 and 888.8 ps, its proofs and its counter wrap and
lockstep tests, wrote the hand-off views, signed off the four levels and ran every script of the project on both
grades. ``signoff run --release -j 8`` then ran at each level on the same build, one at a time.

An earlier start of the same command at 6130a5b (08:33) stopped after 10 minutes: the grade's bench and the layouts
made the grade's sources side by side in two make processes, and one removed the copy that the other's bench was
reading. Commit 61d124f makes the sources ahead of the bench's recursive runs.

::

    SIGNOFF PASS hzf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hzf_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS hzf_part_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hzf_top_1250: 31 passed; not applicable: antenna, rebuilt, record
    formal equiv: PASS, successful proof by k-induction in 15 s
    COUNTER WRAP PASS
    GRADE LOCKSTEP PASS
    PASS port reference: every input group's hold at FF within 5 ps of sign-off's
    setup correlation: mean +4.9 ps, worst 11.0 ps apart, beyond the aim of 10 ps
    PASS flat setup func SS: worst slack 20.8 ps between registers (limit 0 ps), u_part0/u_link_fifo.read_pointer[2]
    PASS flat hold func FF: worst slack 6.8 ps between registers (limit 0 ps), u_counters.kept_count[54] -> [49] SI

Release runs, with every fault of the project caught (seven at the grade's top) and every recorded figure matched:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - hzf_part
     - SIGNOFF PASS, 30 checks passed
     - 598 s
   * - hzf_top_eco
     - SIGNOFF PASS, 32 checks passed
     - 1,016 s
   * - hzf_part_1250
     - SIGNOFF PASS, 30 checks passed
     - 630 s
   * - hzf_top_1250
     - SIGNOFF PASS, 32 checks passed
     - 1,020 s

Release 1.2's layouts came out the same as in the run "Release 2.0 sign-off" and as a clean build of 10c3a5d (DEF,
netlist and GDS of hzf_part, hzf_top and hzf_top_eco, by sha256), and its recorded figures did not change. The grade's
partition came out as in the partition's attempt 1 (DEF sha256 1c092cbf), and the grade's top as attempt 19 of
"Layout of release 2.1 of the grade" (75b4ba49).

Targets against release 2.0
---------------------------

Sign-off's figures, each mode and corner in a session of its own; flat figures from the project's flat timing script
on the routed layouts; the other rows from the project's scripts in the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Aim
     - Release 2.0
     - Release 2.1
   * - SIGNOFF PASS at both grade levels, frozen at hzf_top_1250
     - pass
     - pass
     - pass
   * - setup at func SS: top / partition / flat between registers
     - at least +15 ps each
     - +9.7 / +17.9 / +17.6 ps
     - +22.1 / +16.6 / +20.8 ps
   * - hold, every mode and corner: top / partition / flat between registers
     - at least +5 ps each
     - +2.6 / +11.4 / +6.9 ps
     - +6.7 / +9.0 / +6.8 ps
   * - scan-enable paths at capture SS: port into group A's register / hand-over / trees' endpoints
     - at least +600 ps
     - hand-over +81.5 ps
     - +1,201.8 / +996.3 / +787.0 ps
   * - capture mode's setup at SS at the top, set by the scan ports' 40% budget
     - at least 0
     - +81.5 ps (shift +361.4 ps)
     - +387.5 ps (shift +387.5 ps)
   * - input hold beyond need above the 5 ps margin, worst group at its binding mode and corner
     - at most 15 ps
     - median +43.8 ps of slack, up to +90.0 ps
     - 17.9 ps on scan_en, at most 13.3 ps on the others
   * - flow against sign-off, the top's 20 worst setup endpoints at func SS
     - within 10 ps
     - 11.8 ps
     - 11.0 ps (mean +4.9 ps)
   * - hold cells: partition / top
     - at most 1,250 / 1,090
     - 1,515 / 1,090
     - 1,099 / 565
   * - power at the workload, TT, top with partitions
     - at most 210 mW
     - 188.6 mW
     - 188.6 mW
   * - SLVT share: partition / top
     - at most 35%
     - 0.4% / 4.1%
     - 0.4% / 5.1%
   * - IR at 1.25 x peak, func VDD / VSS: partition / top
     - 0.6% / 2.4%
     - 0.277% / 0.213%, 1.086% / 1.154%
     - 0.277% / 0.213%, 1.075% / 1.129%
   * - IR at 1.25 x peak, shift VDD / VSS: partition / top
     - 0.6% / 2.4%
     - 0.096% / 0.097%, 0.448% / 0.429%
     - 0.094% / 0.099%, 0.445% / 0.429%
   * - stagger at SS / FF
     - at least 1.0 ns
     - 1052.0 / 1123.6 ps
     - 1085.7 / 1139.4 ps
   * - top chains (A; B), spread within 10%
     - 6 chains
     - 327, 327, 326; 303, 302, 302
     - 328, 328, 328; 309, 308, 308 (6.2%)
   * - reset check on the grade's sources
     - pass
     - pass
     - pass
   * - partition utilization / cell area
     - 54% +- 1 / at most 3,049 um2
     - 54.6% / 3,008.5 um2
     - 54.2% / 2,976.2 um2
   * - spare cells at the top
     - about 1% in three regions
     - none
     - 111 (1.0% of 10,987), 37 in each region, 12 flops on the chains
   * - bench at 800 ps (and 888.8 ps): chunk rate / update rate / latency
     - 100% / 100% / at most 11 cycles
     - 100% / 100% / 9
     - 100% / 100% / 9 at both periods
   * - mutants at the grade top: all / control
     - 26 of 30 / 14 of 20
     - 27 / 19
     - 27 / 19

The scan-enable trees' insertion from their registers' clocks at SS is 439.0 to 577.2 ps for group A (986 sinks,
spread 138.2 ps) and 582.7 to 770.5 ps for group B (927 sinks, spread 187.7 ps). Sign-off needs no allowance for the
spare cells: structure, lvs, equiv, rtl and gatesim pass with none, and the spare flops are shifted in the scan
simulation with the other chain flops.

The clock trees at SS: core_clk's mean insertion 411.5 ps with 94.7 ps of skew (release 2.0: 396.1 and 108.2 ps),
scan_clk's 565.2 ps (group A) and 585.2 ps (group B). The credit register's input keeps +37.3 ps of setup at func SS
and +12.5 ps of hold in shift and capture at FF, through its early clock and the fixed HB4xp67 (58.6 ps of hold cells
at FF in the flow's reading, with the port buffer's cell).

The counter clear on release 2.1's layout reads +73.5 ps in the flat session (into u_counters.dropped_low_full[2],
``make own-1250-flat_timing``) and +84.3 ps in the session set up as sign-off's (into u_counters.kept_count[16],
``make own-1250-counter_clear`` on this run's build, record "Counter clear in flat timing and sign-off"), 11 ps apart.
Sign-off's slack table names another start at every counter, so the clear itself is not in it.

What binds next
---------------

At the top the scan inputs into partition 1 (+22.1 ps, scan_in[11] into u_part1/scan_in[3]) and the counters from the
gather registers (+22.5 ps), then the occupancy count on the release count from the east strip (+28.9 ps, record
"Restructure of the grade top's cones"). In the partition, read_slot into entry at
+16.6 ps, 1.6 ps over the aim. Hold binds on a scan hop in the counters at +6.7 ps.

Not run or not judged
---------------------

DRC samples 36 of 117 windows of the partition and 118 of 589 of the top. The grade top's mutants ran only in sign-off's
draw. The restructure record's cell counts came from a session that was not committed and were dropped from it. The
counter clear's session as sign-off's was run after the release by ``make own-1250-counter_clear``, and the counter wrap
test's kill of the grade's counter survivor by ``make counter-wrap-faults`` (fault counter_die3_carry_stuck), both on
this run's build. The fault is also in the grade top's sign-off faults from then on, which this run did not
have::

    counter wrap fault counters_late_carry caught: cycle 74332: grade kept[1] reads 00000000, expected 00010000
    COUNTER WRAP FAIL (exit 1, build/counter_wrap_faults/counters_late_carry/wrap/run.log)
    counter wrap fault counter_die3_carry_stuck caught: cycle 183662: grade dropped[3] reads 0002ffff, expected 0001ffff
    COUNTER WRAP FAIL (exit 1, build/counter_wrap_faults/counter_die3_carry_stuck/wrap/run.log)
    COUNTER WRAP FAULTS PASS
