Clock gates for the SRAMs
=========================

The four SRAMs took 12.47 of the top's 28.30 mW in release 1.1's breakdown (run power-01), and sign-off adds the specification's 6 mW a macro on top of that. The Liberty view of ``fakeram_256x128`` gives the clock pin 1.345 pJ for each rising and each falling edge, with no condition on the enable, so every macro takes 2.96 mW at 1.1 GHz whether it is used or not. On the workload only SRAMs 0 and 2 are ever enabled, since no bin holds more than 256 records, and those two only in the cycles in which they are read or written.

Fix
---

The SRAM wrapper now clocks its macro through a clock gate on the macro's enable, with ``scan_en`` on the gate's test pin. The request path uses the read data only in the cycle after an enabled edge, so the data that the macro holds over idle cycles changes nothing. The top's tree stage finds each SRAM's gate, places it beside the SRAM's clock pin, feeds the four gates from the SRAM root, builds no tree below them, puts one buffer between each gate and its pin, and balances each SRAM as a group from its gate's clock pin.

Results
-------

=====================================  ======================  ========================
Figure                                 re-spin baseline        with gates
=====================================  ======================  ========================
top at the clock tree stage, estimate  28.584 mW               20.178 mW
SRAM macros, estimate                  12.488 mW               4.162 mW
SRAM gates open, SRAMs 0 to 3          (none)                  58.6%, 0.1%, 58.6%, 0.0%
top after routing, sign-off            50.51 mW (release 1.1)  42.08 mW
=====================================  ======================  ========================

The gain is 8.4 mW at the clock tree stage and 8.4 mW at sign-off. Sign-off's figures are those of ``signoff run signoff/zpe.toml --only power``, which counts no tile power and includes the 24 mW allowance. The sign-off column with gates is the top's layout before the spare cells. The SRAM model is typical-only, so these are estimates, like every SRAM figure.
