r19: release 1.2's RTL proven equal to release 1.1's, clock gates as enables
============================================================================

Release 1.2 (commit dfe9698) differs from release 1.1 (commit e5cc6a2) in its RTL only by
clock gates: each prefetch FIFO entry of the port group (64 gates of 8 flops), and each
free-address queue entry (512 gates of 8 flops) and each report lane's fields (16 gates of
21 flops) at the top. Each gate's enable is the load condition that 1.1 wrote as an
``if``, and its test enable is ``scan_en``. We proved at every level that 1.2's RTL has the
same registers, each with the same next state, and the same outputs as 1.1's, with the
gates compared as the enables they stand for and ``scan_en`` held at 0. Release 1.1 was
proven against release 1.0 at its release, so this proof takes the place of the proof
against 1.0 in ``make signoff``.

The proof tool reads a reference of the RTL only as the golden design, and refused 1.2's
reference as the candidate (exit 3, an instance with parameters, which is how a reference
writes its word-level cells). The candidate is therefore 1.2's RTL as the
synthesis front end's one-bit generic gates, written before any gate-level optimization
or cell mapping, with the instantiated gates as library cells. Each target proves these
gates against two references, 1.2's own and 1.1's, and only exit 0 passes both. The
synthesized netlist was not needed.

Runs
----

All targets ran in an empty build folder of their own, from commit 192a6eb with the RTL
of dfe9698, one after another, as ``make BUILD=/var/cache/marmot-xbar/equiv_build
THREADS=8 TARGET``. Each proof has a wall budget of 1,800 s. Times are the whole make
target (references, generic gates and both proofs) and the proof against 1.1 alone.

.. list-table::
   :header-rows: 1

   * - Target
     - Proof against 1.2's own reference
     - Proof against 1.1's reference
     - Make exit
     - Target (s)
     - Proof against 1.1 (s)
   * - ``equiv-rtl-port_group``
     - exit 0
     - exit 0
     - 0
     - 5.6
     - 1.8
   * - ``equiv-rtl-middle_stage``
     - exit 0
     - exit 0
     - 0
     - 3.6
     - 0.9
   * - ``equiv-rtl-xbar``
     - exit 0
     - exit 0
     - 0
     - 5.8
     - 1.7
   * - ``equiv-rtl-bad``
     - exit 0
     - exit 1, as required
     - 0
     - 7.4
     - 3.6
   * - ``equiv-rtl-gate-reset``
     - exit 0
     - exit 0
     - 0
     - 5.4
     - 1.6

At the top the partitions are black boxes in both references and in the gates, and are
compared at their pins (4 port groups and the middle stage). The spare ports are in both
releases as the RTL has them and were compared as they stand.

.. list-table:: What the proofs against 1.1 compared
   :header-rows: 1

   * - Level
     - Registers of 1.1 paired by name
     - Gates taken as enables
     - Outputs
     - Box pins
   * - ``port_group``
     - 5,915 of 5,915
     - 64
     - 1,702
     - 1,112
   * - ``middle_stage``
     - 4,482 of 4,483
     - none
     - 2,262
     - none
   * - ``xbar``
     - 6,225 of 6,225
     - 528
     - 4,522
     - 7,325

The only registers of 1.2 without a partner in 1.1 are the new gates' latches, which
are the gates taken as enables. The proofs against 1.2's own reference paired every
register of the gates, latches included (5,979 in the port group, 6,753 at the top).

Claims of a pass
----------------

Each proof pairs the registers one to one by name and compares them from the first
cycle, from any state of the paired registers, so it needs no reset sequence. A pass
claims that every paired register's next state and every output, the partitions' and
SRAMs' input pins included, agree in every cycle. It states three assumptions, which the
job sets on purpose:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Why
   * - ``scan_en`` held at 0
     - The proof is of the functional mode. ``scan_en`` opens every gate for shift, and
       the scan chains are added in layout, so neither RTL has a shift path. Shift is
       checked by the scan simulation of the netlists (``make check-scan-LEVEL``), which
       was not run here.
   * - A library clock gate may stand for the enable of its flops
     - 1.2's gates stand for the enables that 1.1 wrote in its ``always`` blocks. With
       the gates compared as cells, the proof against 1.1 ended undecided (exit 2) at
       the port group and the top, since the gates' latches have no partner in 1.1.
   * - The reference's clocks and clears are not checked for their form
     - The golden design is a reference of the RTL in word-level cells. The guard
       against pulses on clocks and clears is then best effort, and no clock crossing
       is signed off. The design has one clock.

Beside these, a pass names the boxes compared at their pins alone (the 8 SRAMs in the
port group, the 5 partitions at the top, none in the middle stage). Everything else is
at its strict setting: an unknown of the golden must be matched whatever its value, and
no register may hold its complement or be merged, copied or left to settle. The tool's
own pass lines and the job's settings are kept with the tools' files.

Bad case
--------

``equiv-rtl-bad`` patches a copy of this checkout's RTL so that the top's configuration
enable registers (``port_enable``, ``bank_enable``, reset synchronously to all ones and
loaded on ``apply``) sit behind one more clock gate, enabled by ``apply`` alone. In reset,
unless ``apply`` is high, the gate stays closed and the registers keep their value, where
1.1 sets them to ones.
The proof against 1.1 failed with exit 1 and named the 48 enable bits (16 port and 32
bank enables) as the points that differ, with the new gate among its suspects and a net
of its enable's logic that should take the reset. The same copy's gates still passed
against its own reference, so the failure is the design's and not the generic gates'.

``equiv-rtl-gate-reset`` makes the same gate with the enable ``apply || reset``, and its
proof against 1.1 passed with 529 gates taken as enables. So the failure of the bad case
comes from the reset term that its enable drops.

Release 1.0's proof
-------------------

``equiv-release-LEVEL`` and its bad case are out of ``make signoff`` and stay callable for
a rebuild of release 1.1. We ran them once in the same build folder, after synthesis of
both partitions there, and they still pass on this checkout. Release 1.2's synthesized
port group and middle stage proved equal to 1.0's RTL (exit 0 in 3.3 and 1.8 s, with the
registers free to differ from 1.0's and the gates compared as cells), and the bad case
with one reset value of 1.0 changed failed (exit 1 in 4.1 s), as it should.

Not checked
-----------

- In the middle stage the front end leaves out ``u_phase.phase[1]``, a register that
  nothing reads there (the switches take ``phase[0]``), as synthesis does even where it
  keeps every other register. It is the one register of 1.1's 4,483 without a partner, and
  so outside the proof. It has no effect on any output.
- Both references and the generic gates are the synthesis front end's reading of the
  RTL. A misreading that both releases share would not show. The locked testbench,
  which simulates the RTL itself, was not run here.
- Shift mode is outside the proof (``scan_en`` held at 0), as are timing and the gates'
  place in the clock tree.
- ``make signoff`` as a whole was not run. Only the targets above were.

