Register names kept through synthesis
=====================================

The rtl check failed on every database since r14 (36 of 543 outputs and
6,978 of 13,056 register next states in r16) while equiv and gatesim passed.
It gives the same figures on the placed database as on the routed one, so
the work was done on placed databases of the synthesis script alone, with
the check in three minutes a run.

The check pairs registers by name before it searches by behaviour, and it
starts every register without reset at 0. Synthesis broke both:

- Yosys widened the event counter array (``Widening base width of memory
  u_regs.counter in module isu by factor 4``), so that the netlist held
  ``u_regs.counter[0][0..127]`` and ``counter[1][0..95]``. Netlist
  ``counter[1][k]`` was RTL ``counter[4][k]`` and was paired with RTL
  ``counter[1][k]``; 160 more bits had no partner.
- FSM extraction recoded ``u_stash.copy_entry`` and ``u_snoop.cycle`` one-hot
  (``Recoding FSM $fsm$\u_stash.copy_entry ... mapping auto encoding to
  one-hot``). The one-hot bits 0 to 2 kept the binary names and were paired
  with the RTL's binary bits, and the miss spread through the notification,
  slot, snoop beat and DAT out registers.
- Seven flops had no name at all (``_91684_`` to ``_91690_``): copies of the
  recoded state, and read registers that were taken into arrays.
- ``opt_dff`` folded flops without reset that are only ever loaded with 1
  (the ON bit of each stash line, ``req_flit[1:0]``) into constant 1, taking
  the unknown power-up value as 1. The check starts them at 0.

``flow/synth.tcl`` now maps arrays one register a word before generic
synthesis (``memory -nowiden -nordff``), runs ``synth`` with ``-nofsm
-nordff``, and gives flops a power-up value of 0 until generic synthesis is
done, so that no flop is folded into a constant; the values are removed
before the flops are mapped. ``req_flit[0]`` and ``[1]`` now come from a
flop, so they leave the constant-output list of ``signoff/isu.toml``.

.. list-table::
   :header-rows: 1

   * - on the placed database
     - before
     - after
   * - rtl
     - 36 of 543 outputs, 6,978 of 13,056 registers differ
     - passed with a full proof: 543 outputs, 13,230 registers, 13,198
       clocks and resets, 1,731 macro inputs
   * - equiv
     - passed
     - passed, 13,161 registers
   * - size
     - passed, 55,538 cells
     - passed, 55,277 cells
   * - structure
     - passed
     - passed, with ``req_flit[0..1]`` off the constant list
   * - flops / clock gates
     - 13,168 / 63
     - 13,161 / 63
   * - SLVT share after synthesis
     - 8.4%
     - 8.8%

Each "after" figure is from the flow's synthesis with this script and its
placement stage (2 threads), and ``signoff run --only rtl,equiv,size,structure``
on that database. A floorplan database cannot judge it: before the chains are
stitched both rtl and equiv fail almost everywhere. On the same placed database, ``--only gatesim,equiv,rtl`` passes all three (gatesim 18 of 18 items).

Not run on the new netlist: timing beyond placement, routing, and the whole
sign-off run; the next full run (after r16) is the first on it.
