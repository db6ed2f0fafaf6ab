# Run 14 hand-off excerpts

Generated files, copied from build/ after `make signoff SIGNOFF_ARGS=--record` at commit c8e79d0 in a clean clone with an empty build/ (SIGNOFF PASS). `make handoff` drew the views from that run's tables (build/signoff/l1d/power/instances.tsv, ir/VDD.voltage.csv, ir/VSS.voltage.csv):

- ir-vdd.png, ir-vss.png and their hot-spot lists: scripts/ir_map.py;
- activity.md: scripts/activity_view.py, with the virus run's SAIF from scripts/activity_run.sh;
- layout-grt.png, layout-routed.png and layout-routed-small.png: the flow's pictures build/l1d/reports/6_1_grt.png and 6_route.png (flow/late.tcl, save_layout_image), scaled down.

Every figure in them is an estimate: it rests on the stated macro power and the macros' typical-only model.
