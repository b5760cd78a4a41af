# Written by scripts/stage_times.py from the stage stamps of one make run
stage,folder,started,ended,minutes
synth,build/flow/stamps/base,2026-12-21 07:49:11,2026-12-21 07:50:14,1.1
sdc,build/flow/stamps/base,2026-12-21 07:50:14,2026-12-21 07:50:20,0.1
floorplan,build/flow/stamps/base,2026-12-21 07:50:20,2026-12-21 07:51:04,0.7
place,build/flow/stamps/base,2026-12-21 07:51:04,2026-12-21 08:01:37,10.5
cts,build/flow_backend/stamps/base,2026-12-21 08:01:37,2026-12-21 08:13:40,12.1
grt,build/flow_backend/stamps/base,2026-12-21 08:13:40,2026-12-21 09:07:53,54.2
route,build/flow_backend/stamps/base,2026-12-21 09:07:53,2026-12-21 10:06:02,58.1
final,build/flow_backend/stamps/base,2026-12-21 10:06:02,2026-12-21 10:18:18,12.3
eco,build/flow_backend/stamps/base,2026-12-21 10:18:18,2026-12-21 11:08:54,50.6
eco_size,build/flow_backend/stamps/base,2026-12-21 11:08:54,2026-12-21 11:55:03,46.1
eco_size2,build/flow_backend/stamps/base,2026-12-21 11:55:03,2026-12-21 12:31:32,36.5
