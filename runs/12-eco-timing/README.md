# Run 12 hand-off excerpts

Generated files, copied from build/l1d/views/ after `make signoff SIGNOFF_ARGS=--record` at commit 546feb2 on run 12's layout (run 10's route with the threshold swaps of the ECO stage). `make handoff` drew them from that run's tables (build/signoff/l1d/power/instances.tsv, ir/VDD.voltage.csv, ir/VSS.voltage.csv):

- ir-vdd.png, ir-vss.png and their hot-spot lists: scripts/ir_map.py;
- activity.md: scripts/activity_view.py, with the virus run's SAIF from scripts/activity_run.sh.

Every figure in them is an estimate: it rests on the stated macro power and the macros' typical-only model.
