.. ----------------------------------------------------------------------------
.. runs.rst    Table of implementation runs
.. ----------------------------------------------------------------------------

=====================================
Reference-count tracker: run table
=====================================

Each row below is one run of the flow on the full design (six banks, 36
macros). Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
25 ps setup uncertainty of the 833.3 ps core clock. A record of each run that
decided something stands beside this table.

.. table:: Runs

   ===== ================================== ============== ========= ========== ======== ========== ========= ========== ==============
   Run   Change                             Stage reached  WNS (ps)  TNS (ns)   Hold(ps) Overflow   DRC       Area (um2) Drop VDD/VSS
   ===== ================================== ============== ========= ========== ======== ========== ========= ========== ==============
   001   first synthesis                    netlist        -266 (e)  -178.7 (e) n/a      n/a        n/a       68,537     not run
   002   first layout, no register fences   detailed route -350 (g)  -304.5 (g) +4.4     0          not read  not read   not run
   003   fences for queues and egress       GDS            -46.5     -2.01      +6.0     0          0         75,803     not run
   004   budgets reread, late port clocks   GDS, sign-off  +7.2      0          +10.6    0          0         75,826     3.08/3.09%
   010   two more M7 pairs per channel      GDS            -12.7     -0.04      +9.7     0          0         not read   not run
   011   late bank-select and free clocks   GDS            +5.3      0          +9.3     0          0         76,409     not run
   012   free egress fenced north           GDS            +14.1     0          +6.4     0          0         75,822     not run
   014   012 at the default repair price    closing ECO    -5.8      -0.01      +7.1     0          0         76,224     not run
   005   012 with SLVT recovery             GDS, sign-off  +9.5      0          +6.3     0          0         75,822     2.28/1.83% (r)
   015   005, closing ECO hold margin 12 ps GDS            +3.5      0          +12.5    0          0         not read   not run
   006   005, ports keep 10 ps more hold    GDS            -0.3      not read   +6.0     0          0         75,738     3.80/3.32% (p)
   017   006, free port's hold alone        GDS            +1.2      0          +8.1     0          0         not read   not run
   007   017, closing ECO keeps 10 ps       GDS            +1.2      0          +8.1     0          0         75,637     2.32/1.83% (r)
   019   007, half-pitch M7 at the west end GDS            -15.7     -0.05      -5.1     0          0         not read   not run
   020   repaired RTL, first layout         GDS            -11.3     -0.03      +6.2     not read   not read  76,600     not run
   021   turn at the last credit            GDS            -81.7     -1.42      +9.0     not read   not read  76,266     not run
   022   turn from a registered offer       GDS            -14.0     -0.06      +5.4     not read   not read  not read   not run
   023   offer from the credit registers    GDS            -7.8      -0.02      +4.9     not read   not read  76,988     not run
   024   023, late registers at 35 ps       GDS            -14.0     -0.04      +6.9     not read   not read  77,362     not run
   025   024, needless hold buffers out     GDS            -4.5      -0.005     -0.7     not read   not read  not read   not run
   026   ingress 35 ps, free egress 25 ps   GDS            +6.0      0          +5.7     not read   not read  not read   not run
   027   shorter ready check, 25 ps         GDS            -15.7     -0.02      +8.5     not read   not read  76,397     not run
   008   027, repair after recovery         GDS, sign-off  +8.6      0          +8.4     0          0         76,397     1.77/2.06%
   009   008, bounded prompt pick           GDS, sign-off  +10.6     0          +6.5     0          0         76,608     1.57/2.18%
   ===== ================================== ============== ========= ========== ======== ========== ========= ========== ==============

(e) is the synthesis estimate before any repair, (g) the figure at global
route, (r) the router's drop analysis with the sign-off's instance power,
(p) the same with the power of a bench whose workload run carried the
output probe, which inflated the command inputs' activity fivefold (run
007 read 3.62/3.12% so; *Run 007: extra hold on the free port only*,
section 3).
Runs 020 to 027 are trials of run 008, the layout of the repaired RTL, and
are recorded in *Run 008: base of the repaired RTL*. Their overflow and
router figures were not read, and their databases were not kept.
Runs 010 to 019 are trials of runs 005 to 007, named by their build
folders. From run 006 on, the WNS is the flow's check of the routed
database (``make check-flow``). Area
counts cells and macros. The DRC column is the router's own count after
detailed routing; sign-off's deck is run in the records.

The 1.25 GHz revision is not a run of its own: it is run 007 changed by the
ECO rounds of commit ``7a74b64`` (setup +3.45 ps at 800 ps in the flow,
2,449 instances touched), whose notes are in *Reference-count tracker:
1.25 GHz timing ECO*, section 5, and whose record is *Run 007 revision:
ECO rounds within port skew*.

``runs/signoff.csv`` is written by the sign-off command's recording runs
(``signoff run CONFIGURATION --record``). Its ``refcount_tracker`` rows are
those of run 009's whole run on commit ``ad9133b``, and its
``refcount_tracker_eco`` rows those of the revision's whole run on the same
commit, both of which gave SIGNOFF PASS (*Run 009: base with the bounded
prompt pick*, section 3). The rows of run 008 and its revision are in that
file's history at commit ``c8de3e9``, and release 1.0's, of run 007 and its
revision, at commit ``238cb9d``.

The release runs of the sign-off command (``--release``) are recorded in
*Release 1.0: release runs of the sign-off command*: the base's, on commit
``290ce28``, gives SIGNOFF PASS, with every figure equal to the recording
run's within its tolerance; the revision's, on commit ``238cb9d``, gives
SIGNOFF PASS too, with its recording run's figures. Release 1.0 is commit
``238cb9d``.

The function checks of release 1.0.1 (``--only
lock,design,bench,gatesim,coverage,mutants --record`` on both
configurations, commit ``6d5b111``) and the first run of ``make
signoff-base`` from a clean checkout are recorded in *Release 1.0.1:
testbench additions and function checks*. They recorded the same two bench
figures as before, so ``runs/signoff.csv`` is unchanged.

Run 004 is the first with a whole sign-off run. Its sign-off slacks are
+8.1 ps for setup and +10.4 ps for hold, and its static drop is 3.08% on VDD
and 3.09% on VSS.
The routed database of run 004 is the base that the RTL freeze refers to.
