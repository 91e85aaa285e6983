Release 1.1 power: clock gates on the macros and held registers
================================================================

Each figure comes from ``signoff run CONFIG --only power`` in a folder of its own, on the workload run (``+test=workload +seed=1``, 5,385 ns) at 1.25 ns and TT, with extracted parasitics. The block's figure is eight banks at the bank's own figure plus the top's own share, as in release 1.0. SRAM power rests on the macros' typical Liberty and the limits' full-rate figure (9.2 mW a bank), so every figure is an estimate.

Cause
-----

Release 1.0 clocked every macro and register in every cycle. The macros' Liberty charges their clock pin on every edge whether ``ce_in`` is high or not (12.9 mW a bank), and 3,795 bank flops and 2,955 top flops loaded in every cycle, most of them with their old value. Release 1.1 gates each macro's clock on its own ``ce_in`` and gates the register groups of the specification (Careen-L1D specification, Clock gating).

Results
-------

The power-1.0 runs are release 1.0's layouts rebuilt on this machine. Power-1.1 runs are the bank's release 1.1 layout and the top's route-14c (``runs/clock_gating.rst``).

===================== ============= ============= ============= =============
Class (mW)            bank 1.0      bank 1.1      top 1.0       top 1.1
===================== ============= ============= ============= =============
macro                 23.14         14.13         0             0
sequential            3.90          1.60          3.29          2.21
clock                 1.56          0.89          1.75          1.53
combinational         1.60          1.65          4.23          3.42
total                 30.21         18.27         9.27          7.16
===================== ============= ============= ============= =============

The classes overlap the leakage figure (0.78 mW a bank), which is counted within them.

=========================== ========== ========== ==========
Figure                      1.0        1.1        target
=========================== ========== ========== ==========
bank (mW)                   30.21      18.27      22.6
top's own share (mW)        9.27       7.16       8.2
block, 8 banks and top (mW) 250.92     153.32     189
=========================== ========== ========== ==========

- The macros' clock pins account for nearly all of the bank's gain (9.0 of 11.9 mW). Their full-rate figure and leakage are the same as before.
- Sequential power in the bank fell by 59%, as 2,856 of its flops are clocked only when loaded.
- The top's combinational power fell with the 512 enable multiplexers of the fill line register, which the gates replace.
- The figures of the clean-checkout sign-off runs are in ``runs/release_1_1.rst``.
