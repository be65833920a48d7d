slice-signoff-2: the partitions pass every check but the record
===============================================================

With the fixes of slice-signoff-1, the slice's pins on M5 and the layout extracted with the cut
resistance that the router's own extraction leaves out (commit cb40750), the whole sign-off ran on
both partitions (``build/so/slice_full2`` and ``build/so/shuffle_full2``). Every check passed but
``record``, which needs ``runs/signoff.csv``.

A run between (``slice_se1``) had shown hold at FF at +0.17 ps, while the flow read about 5 ps
more. The flow now extracts with OpenROAD from the DEF and agrees with sign-off within 0.1 ps. The
ECO stage then added 36 hold buffers and rerouted 74 nets (setup 13.0 to 7.3 ps, hold 0.1 to
2.2 ps in the flow's figures).

=======================================  ==============  ==============
Figure (sign-off)                        exu_slice       exu_shuffle
=======================================  ==============  ==============
Setup at SS, func / shift (ps)           +7.2 / +5754    +16.8 / +5775
Hold at FF, func / shift (ps)            +2.3 / +2.3     +6.1 / +6.1
Router violations, DRC markers           0, 0            0, 0
Cell area (um2), utilization             4,084, 54.5%    2,978, 56.0%
Clock latency, skew, port skew (ps)      257, 16, 11     217, 6, 4
Static IR drop                           0.84%           0.08%
Lines, branches covered                  100%, 100%      100%, 100%
Mutants caught, all / control            97%, 90%        n/a
=======================================  ==============  ==============

The slice's margins are thin. Its load-return control inputs, with 700 ps outside, set both the
worst setup and the worst hold, and about 2.5 ps of setup is spent for each ps of hold there.

The shuffle unit's power came from the dot-product workload, which leaves its clock gate shut, so
its 0.08% drop said little. Its power and drop are now taken from the shuffle run.
