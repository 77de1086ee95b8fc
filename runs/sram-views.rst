Run sram-views: power and IR drop with the SRAM views
=====================================================

Sign-off's ``power`` and ``ir`` checks ran on the release-1.0 layouts, first with the configuration of
release 1.0 and then with the SRAM views of ``scripts/sram_views.mk`` (``signoff run NAME.toml --only
power,ir``). Between the two, only the SRAMs' Liberty differs. Revision B of the partition ran with the
views only, and revision B of the top did not run.

=====================  ==========  ==========  ==========  =================  =================
Level                  Power       SRAMs       Worst drop  VDD drop           VSS drop
=====================  ==========  ==========  ==========  =================  =================
``bfe_part``, before   49.340 mW   42.123 mW   0.655%      0.599%, 4.19 mV    0.655%, 4.58 mV
``bfe_part``, views    19.412 mW   12.195 mW   0.655%      0.599%, 4.19 mV    0.655%, 4.58 mV
rev. B, views          19.458 mW   12.196 mW   0.661%      0.604%, 4.23 mV    0.661%, 4.62 mV
``bfe_top``, before    419.621 mW  394.720 mW  1.164%      1.077%, 7.54 mV    1.164%, 8.14 mV
``bfe_top``, views     180.197 mW  155.296 mW  0.461%      0.425%, 2.98 mV    0.461%, 3.23 mV
=====================  ==========  ==========  ==========  =================  =================

At the top the SRAMs column is sign-off's ``macro_power_mw``, the eight partitions.

Partition
---------

The kit's Liberty gives each SRAM 2.86 mW of internal power at the 0.941 ns period, almost all of it on
the clock pin, and 0.129 mW of leakage. Over the ten SRAMs that is 29.9 mW, which sign-off added to the
12.0 mW of ``power.macro_mw``. With the views the ten SRAMs take 12.2 mW, the specification's 12.0 mW and
0.2 mW of switching on the read-data nets that they drive. Sign-off counts a net's switching power with
its driver, whatever the driver is.

The worst drop on both rails lies under the clock buffer ``clkbuf_2_3_0_clk_regs`` at (31.4, 96.1) um, and
the voltage there is the same to the microvolt with either Liberty. At the SRAMs' own pins the drop falls
to about a quarter, at most from 1.57 to 0.37 mV on VDD (``g_isid[1]``).

Top
---

The top counts each partition at the power of the partition's own sign-off run, so its power falls by
eight times the partition's 29.9 mW. The worst drops stay in ``u_part0`` and ``u_part3``.

The top finds that run by the hash of the partition's GDS among the run's inputs. A partition run with
``--only power,ir`` reads no GDS, and the top then counts each partition at 0 mW: 24.9 mW and 0.363% for
the top's own cells. The partition runs that the top read therefore ran ``lvs`` as well.

Record
------

``power_mw`` is a recorded figure, and runs/signoff.csv holds run release-1.0's. It falls by 61% at the
partition and 57% at the top, so each configuration's next sign-off needs ``--record``.
