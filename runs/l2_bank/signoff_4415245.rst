Bank sign-off on 4415245
========================

``make l2_bank THREADS=8`` built the bank from synthesis to GDS on flow commit 4415245, from an
empty build folder. Its final DEF (sha256 b5e39bd65a48993a...) equals that of flow 7ac4c8e: the
flow changes since then act on the top alone. The RTL is that of e56f4f0, with the bench of
991ab02. ``signoff run signoff/l2_bank.toml -j 6 --record`` took 13 minutes. Every item passed.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 318 s
   PASS  routing      6 of 6 items passed, 411 s
   PASS  ir           2 of 2 items passed, 674 s
   PASS  gatesim      24 of 24 items passed, 688 s
   PASS  drc          3 of 3 items passed, 701 s
           note: the deck ran on 45 of the die's 225 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 772 s
   figures: ... power_mw=69.557 period_ns=0.943 setup_slack_ns=0.022654 hold_slack_ns=0.010777
   SIGNOFF PASS l2_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run's figures equal those of the row of l2_bank in ``runs/signoff.csv``, which the run
rewrote unchanged.

Worst paths
-----------

.. code-block:: text

   setup/func/SS     +22.7 ps  u_pipe.result_new_word[49]/QN -> u_pipe.result_error/D
   hold/func/FF      +10.8 ps  bank_id[0] -> u_fill_evict.mem_req_addr[3]/D
   setup/capture/SS +313.1 ps  scan_en -> u_input.entries[3][85]/SE
   hold/capture/FF   +10.8 ps  bank_id[0] -> u_fill_evict.mem_req_addr[3]/D
   setup/shift/SS  +1684.8 ps  rsp_credit -> u_input.credits_owed[1]/D
   hold/shift/SS     +27.0 ps  u_pipe.data_req[83]/QN -> u_pipe.tag_slot[118]/SI

Paths that touch a macro rest on the macros' typical-only views, so they are estimates.

Mutants, coverage, gate simulation, IR
--------------------------------------

* Mutants: 26 of 30 caught (86.7%, at least 85), 2 others proved equivalent, 1 set aside; the
  control draw 20 of 20. The survivors are 10 (``u_issue.tag_op[0]`` stuck at 0 in the compare
  that feeds ``u_pipe.to_table_early``), 19 (``u_pipe.result_access`` stuck at 1), 24
  (``u_miss_table.candidate_index[3]`` stuck at 0 in the rotate base) and 29 (bit 3 of the
  pseudo-LRU write address). ``tb/README.rst`` says why each one is not seen at the pins.
* Coverage: lines 697 of 697 and branches 291 of 291.
* Gate simulation of the synthesized netlist: every bench run passes from three random starts and
  from all ones, ``resets`` among them.
* IR drop at peak, functional workload: 1.39% on VDD (9.72 mV at the payload macro of the miss
  table), 1.32% on VSS. Shift workload (``signoff run signoff/l2_bank_shift.toml --only power,ir``):
  9.57 mW at TT, 0.16% on VDD, 0.15% on VSS.
