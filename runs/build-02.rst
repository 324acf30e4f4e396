build-02: release 1.6's build
=============================

build-02 builds release 1.6 from committed files in a fresh clone with an
empty ``build/`` (a link to an empty cache folder): release 1.2's database,
which both new databases are held to, and two new runs from synthesis with
release 1.6's function, the 1.125 GHz grade (``grade-04``) and the spare
base at 941 ps (``spare-02``). Each is signed off, and the own checks run on
both.

The function is release 1.3's with three faults of the APB crossing and the
row staging fixed (``release_1_6/rtl.patch``). Before the fix, with core_clk
stopped or at 200 ns, the new bench runs failed on release 1.3's RTL:

.. code-block:: text

   apb_stop_answer   APB read of 00c returned 00000000, which no transfer before it allows (allowed 1111)
   apb_slow_answer   APB read of 00c returned 00000000 ... (allowed ee5 1f22 27c3)
   row_lost          STATUS ... read 00000702 ... expected 00000000
                     8 of row 244's words ended OKAY with no row selected, the commit OKAY
   request_hold      request flops loaded 607 times, core's synchronized REQ raised 595 times,
                     12 changes while it was high (12 and 33 in the other two runs)

After it the twelve runs of the spare base's configuration pass on the RTL
(``signoff run signoff/tau_engine_spare.toml --only lock,design,bench``, 16
of 16 items), mutants and coverage pass (28 of 30 and 19 of 20 caught, the
same three survivors as before in ``tau_cone_gather``, ``tau_mac_array`` and
``tau_xbar``), and the four-state run passes.

How it ran
----------

The clean build ran in three commands in one clone, each keeping the
stages that an earlier one had finished with the same inputs:

1. ``make views`` at ``9458627`` (release 1.2's database, 6,259 s, beside
   the next step once it started);
2. ``make grade-gds`` at ``e36da2e``, whose bench patch held only the two
   changed expectations (the grade through its GDS, 6,350 s);
3. ``make signoff`` at ``aa20e44`` with the final bench, 10,075 s. Its
   synthesis of the grade gave the same netlist again, so every later
   grade stage was kept, and the spare base was built in it from
   synthesis, then both were signed off.

A first ``make signoff`` at ``7a9734a`` stopped at the grade's views. The
views read-back (``scripts/check_views_model.tcl``) allowed no input with
checks against two clocks, and presetn now reaches a synchronizer on
core_clk as well as the one on pclk:

.. code-block:: text

   FAIL model ss_func clocks: clock pins core_clk, pclk; 1 pins on two clocks: presetn on core_clk and pclk, 0 arcs between clocks

``aa20e44`` allows presetn alone on both clocks, and that make was stopped
and started again at it.

Release 1.2's database came out byte for byte: ``final.def`` md5
``dd9411f44ebd391a27cbecfe92fe2f3c``, as in ``views-01`` and ``build-01``,
with the SDC's new return path in place.

The result
----------

The make's summary and the verdicts:

.. code-block:: text

   signoff-1125   pass in 3080 s, log build/signoff/signoff-1125.log
   own-1125       pass in 750 s, log build/signoff/own-1125.log
   signoff-spare  pass in 2859 s, log build/signoff/signoff-spare.log
   own-spare      pass in 642 s, log build/signoff/own-spare.log

   SIGNOFF PASS tau_engine_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tau_engine_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   own checks: the grade 11 of 11, the spare base 12 of 12 (request_hold,
   spares, abstract, footprint and place start included)

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare base (``spare-02``)
     - Grade (``grade-04``)
   * - Setup at SS (TT, FF)
     - +33.6 ps, TNS 0 (+176.2, +233.6 ps)
     - +33.1 ps (+149.4, +202.0)
   * - Hold, func and shift
     - func +26.6/+16.6/+10.0, shift +13.4/+11.8/+10.0 ps; 1,181 HB delay cells (the islands' 330 spare HB1 not counted)
     - func +26.4/+17.2/+10.1, shift +16.7/+11.8/+10.1 ps; 1,410 HB delay cells
   * - Data slew and capacitance at SS
     - 258 ps; 15.6 of 23.0 fF
     - 254 ps; 13.8 of 23.0 fF
   * - Clock slew at TT; port skew
     - 56.0 ps; 18.5 ps (limit 47.05)
     - 48.8 ps; 18.2 ps
   * - SLVT; idle ratio; power at TT
     - 3.13%; 11.40%; 49.78 mW (34.76 mW macro estimates)
     - 3.62%; 11.64%; 49.94 mW (34.76 mW macro estimates)
   * - Static drop
     - 1.69% at worst (11.8 mV)
     - 1.69% at worst (11.8 mV)
   * - Scan
     - 1,331 and 1,332 flops, all 8 shift, 110 spare flops left out
     - 1,331 and 1,332 flops, all 8 shift

Against release 1.5's grade (``grade-03``, release 1.3's function) the new
grade has +33.1 ps of setup at SS against +31.5 ps and 1,410 hold cells
against 1,113. Against the spare base of release 1.3's function
(``spare-01``) the new spare base's figures are in the table above and in
``spare-01.rst``: setup +36.8 ps and 1,272 hold cells there. The spare base
keeps 55 islands of 2,365 cells (110 flops), with every cell within 18.2 um
of a spare (``spares`` own check).

Stage times ran beside each other and beside the sign-off runs, so they are
longer than ``spare-01``'s and ``build-01``'s: the spare base's detailed
route took about 30 min and its ECO stage about 40 min, and the grade's
detailed route 1,829 s beside release 1.2's.


The release runs
----------------

At ``9f04ee3``, whose changes since the build are to documents and records
only, from a clone of it with ``build/`` linked to this build's folder, the
two runs side by side at 4 jobs each (45 min each), each with its own
``--out``:

.. code-block:: text

   signoff run signoff/tau_engine_1125.toml -D flow=build/g1125 -D start=build/flow --release -j 4 --out build/signoff/release16_1125
   PASS  frozen       4 of 4 items passed, 141 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/tau_engine_spare.toml -D flow=build/spare -D start=build/flow --release -j 4 --out build/signoff/release16_spare
   PASS  frozen       4 of 4 items passed, 152 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI passed at ``18f44eb``, the commit that landed these figures (2,629 s).

What stays open
---------------

- ``apb_request_hold`` passes at the ports on release 1.3's RTL, which
  performs the second request correctly and drops the first. Only the RTL
  check (``scripts/request_hold_check.sh``) shows the request flops
  changing, so nothing covers it on the netlists.
- A presetn abandons REQ at once. If core_clk is stopped in the one cycle
  between the two stages of the core's REQ synchronizer, the synchronized
  REQ seen on pclk is still low, and a request issued after presetn can
  meet the core's first edges when core_clk restarts. No test reaches that
  window. With core_clk running at 10 ns or faster the 80 ns of presetn
  clear it.
- The request check leaves out changes while the pclk side is in reset,
  since presetn resets the tag while the core may still hold REQ, and none
  of its runs asserts presetn inside a transfer.
- The staging reset wins over a row write in the same core cycle. Within
  888 ps to 10 ns the core performs no request while presetn's
  synchronizer on core_clk is still active after the release, but beyond
  that range a row selection could end OKAY with ROW_VALID clear.
- With the fix, ``apb_stop_answer`` never sees C end OKAY with 0x1111: the
  restart three pclk cycles after C's setup phase is too late to raise C's
  request, so C always ends with PSLVERR.
