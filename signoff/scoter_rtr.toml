include = ["signoff/scoter_rtr.limits.toml", "signoff/scoter_rtr.ports.toml"]
design = "design.json"
patience = 4

[vars]
# The partition stands in the gate-level runs as its routed netlist without
# fillers and taps (make port-logic-netlist). Checks of the RTL alone need
# only a netlist with the same ports, and CI, which routes no partition,
# gives the synthesized one.
port_model = "build/scoter_port/final/scoter_port_logic.v"
# A trial layout in a build folder of its own is judged with
# -D top_build=FOLDER and an --out of its own.
top_build = "build/scoter_rtr"

[files]
synth = "build/scoter_rtr/synth/scoter_rtr.v"
def = "$top_build/final/scoter_rtr.def"
gds = "$top_build/final/scoter_rtr.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The partition is timed on views written from its sign-off extraction
# (make port-signoff-views); the top's layout used views of the layout's own.
[[macro]]
name = "scoter_port"
model = ["$port_model"]
lef = "build/scoter_port/views/scoter_port.lef"
gds = "build/scoter_port/final/scoter_port.gds"
lib = { slow = "build/scoter_port/signoff_views/scoter_port_slow.lib", typical = "build/scoter_port/signoff_views/scoter_port_typical.lib", fast = "build/scoter_port/signoff_views/scoter_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/scoter_rtr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scoter_rtr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"

# Crossings between rclk and hclk, all in the AHB slave, and the raw reset.
# Each request and acknowledge is a level that the other side sees through
# two flops.
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the AHB slave answers every transfer alike, whatever its burst type or protection, and HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_hclk.count_request", "u_ahb.u_hclk.config_request", "u_ahb.u_rclk.count_ack", "u_ahb.u_rclk.config_ack", "u_ahb.u_rclk.config_stale", "u_ahb.u_rclk.reset"]
reason = "request and acknowledge levels of the AHB slave's two handshakes, the stale flag and the rclk side's reset, each taken by a two-flop scoter_sync (u_count_request_sync, u_config_request_sync, u_count_ack_sync, u_config_ack_sync, u_config_stale_sync, u_rclk_reset_sync)"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_reset_sync.first_stage"]
reason = "the raw router reset is released through the top's two-flop u_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_hclk.count_write", "u_ahb.u_hclk.count_tx", "u_ahb.u_hclk.count_port", "u_ahb.u_hclk.count_write_data"]
reason = "counter access fields, held on hclk from count_request until the acknowledge is seen, and taken on rclk only once u_count_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_hclk.send_weight", "u_ahb.u_hclk.send_shift"]
reason = "arbitration weights and shift, held on hclk from config_request until the acknowledge is seen, and taken on rclk only once u_config_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_rclk.count_read_data", "u_ahb.u_rclk.count_error"]
reason = "counter read data and error, held on rclk from the acknowledge until the next request, and read on hclk only once u_count_ack_sync shows the acknowledge"

# [power] below is written by flow/scoter_rtr/pdn.tcl (build/scoter_rtr/power_sources.toml):
# three source points on each M9 strap piece under a bump pad.
[power]
sources.VDD = [["M9", 22.000, 11.500], ["M9", 22.000, 17.500], ["M9", 22.000, 23.500], ["M9", 16.000, 11.500], ["M9", 16.000, 17.500], ["M9", 16.000, 23.500], ["M9", 10.000, 11.500], ["M9", 10.000, 17.500], ["M9", 10.000, 23.500], ["M9", 22.000, 80.012], ["M9", 22.000, 86.012], ["M9", 22.000, 92.012], ["M9", 16.000, 80.012], ["M9", 16.000, 86.012], ["M9", 16.000, 92.012], ["M9", 10.000, 80.012], ["M9", 10.000, 86.012], ["M9", 10.000, 92.012], ["M9", 22.000, 148.525], ["M9", 22.000, 154.525], ["M9", 22.000, 160.525], ["M9", 16.000, 148.525], ["M9", 16.000, 154.525], ["M9", 16.000, 160.525], ["M9", 10.000, 148.525], ["M9", 10.000, 154.525], ["M9", 10.000, 160.525], ["M9", 22.000, 217.037], ["M9", 22.000, 223.037], ["M9", 22.000, 229.037], ["M9", 16.000, 217.037], ["M9", 16.000, 223.037], ["M9", 16.000, 229.037], ["M9", 10.000, 217.037], ["M9", 10.000, 223.037], ["M9", 10.000, 229.037], ["M9", 22.000, 285.549], ["M9", 22.000, 291.549], ["M9", 22.000, 297.549], ["M9", 16.000, 285.549], ["M9", 16.000, 291.549], ["M9", 16.000, 297.549], ["M9", 10.000, 285.549], ["M9", 10.000, 291.549], ["M9", 10.000, 297.549], ["M9", 22.000, 354.062], ["M9", 22.000, 360.062], ["M9", 22.000, 366.062], ["M9", 16.000, 354.062], ["M9", 16.000, 360.062], ["M9", 16.000, 366.062], ["M9", 10.000, 354.062], ["M9", 10.000, 360.062], ["M9", 10.000, 366.062], ["M9", 22.000, 422.574], ["M9", 22.000, 428.574], ["M9", 22.000, 434.574], ["M9", 16.000, 422.574], ["M9", 16.000, 428.574], ["M9", 16.000, 434.574], ["M9", 10.000, 422.574], ["M9", 10.000, 428.574], ["M9", 10.000, 434.574], ["M9", 58.000, 45.756], ["M9", 58.000, 51.756], ["M9", 58.000, 57.756], ["M9", 52.000, 45.756], ["M9", 52.000, 51.756], ["M9", 52.000, 57.756], ["M9", 46.000, 45.756], ["M9", 46.000, 51.756], ["M9", 46.000, 57.756], ["M9", 58.000, 114.268], ["M9", 58.000, 120.268], ["M9", 58.000, 126.268], ["M9", 52.000, 114.268], ["M9", 52.000, 120.268], ["M9", 52.000, 126.268], ["M9", 46.000, 114.268], ["M9", 46.000, 120.268], ["M9", 46.000, 126.268], ["M9", 58.000, 182.781], ["M9", 58.000, 188.781], ["M9", 58.000, 194.781], ["M9", 52.000, 182.781], ["M9", 52.000, 188.781], ["M9", 52.000, 194.781], ["M9", 46.000, 182.781], ["M9", 46.000, 188.781], ["M9", 46.000, 194.781], ["M9", 58.000, 251.293], ["M9", 58.000, 257.293], ["M9", 58.000, 263.293], ["M9", 52.000, 251.293], ["M9", 52.000, 257.293], ["M9", 52.000, 263.293], ["M9", 46.000, 251.293], ["M9", 46.000, 257.293], ["M9", 46.000, 263.293], ["M9", 58.000, 319.805], ["M9", 58.000, 325.805], ["M9", 58.000, 331.805], ["M9", 52.000, 319.805], ["M9", 52.000, 325.805], ["M9", 52.000, 331.805], ["M9", 46.000, 319.805], ["M9", 46.000, 325.805], ["M9", 46.000, 331.805], ["M9", 58.000, 388.318], ["M9", 58.000, 394.318], ["M9", 58.000, 400.318], ["M9", 52.000, 388.318], ["M9", 52.000, 394.318], ["M9", 52.000, 400.318], ["M9", 46.000, 388.318], ["M9", 46.000, 394.318], ["M9", 46.000, 400.318], ["M9", 58.000, 456.830], ["M9", 58.000, 462.830], ["M9", 58.000, 468.830], ["M9", 52.000, 456.830], ["M9", 52.000, 462.830], ["M9", 52.000, 468.830], ["M9", 46.000, 456.830], ["M9", 46.000, 462.830], ["M9", 46.000, 468.830], ["M9", 94.000, 11.500], ["M9", 94.000, 17.500], ["M9", 94.000, 23.500], ["M9", 88.000, 11.500], ["M9", 88.000, 17.500], ["M9", 88.000, 23.500], ["M9", 82.000, 11.500], ["M9", 82.000, 17.500], ["M9", 82.000, 23.500], ["M9", 94.000, 80.012], ["M9", 94.000, 86.012], ["M9", 94.000, 92.012], ["M9", 88.000, 80.012], ["M9", 88.000, 86.012], ["M9", 88.000, 92.012], ["M9", 82.000, 80.012], ["M9", 82.000, 86.012], ["M9", 82.000, 92.012], ["M9", 94.000, 148.525], ["M9", 94.000, 154.525], ["M9", 94.000, 160.525], ["M9", 88.000, 148.525], ["M9", 88.000, 154.525], ["M9", 88.000, 160.525], ["M9", 82.000, 148.525], ["M9", 82.000, 154.525], ["M9", 82.000, 160.525], ["M9", 94.000, 217.037], ["M9", 94.000, 223.037], ["M9", 94.000, 229.037], ["M9", 88.000, 217.037], ["M9", 88.000, 223.037], ["M9", 88.000, 229.037], ["M9", 82.000, 217.037], ["M9", 82.000, 223.037], ["M9", 82.000, 229.037], ["M9", 94.000, 285.549], ["M9", 94.000, 291.549], ["M9", 94.000, 297.549], ["M9", 88.000, 285.549], ["M9", 88.000, 291.549], ["M9", 88.000, 297.549], ["M9", 82.000, 285.549], ["M9", 82.000, 291.549], ["M9", 82.000, 297.549], ["M9", 94.000, 354.062], ["M9", 94.000, 360.062], ["M9", 94.000, 366.062], ["M9", 88.000, 354.062], ["M9", 88.000, 360.062], ["M9", 88.000, 366.062], ["M9", 82.000, 354.062], ["M9", 82.000, 360.062], ["M9", 82.000, 366.062], ["M9", 94.000, 422.574], ["M9", 94.000, 428.574], ["M9", 94.000, 434.574], ["M9", 88.000, 422.574], ["M9", 88.000, 428.574], ["M9", 88.000, 434.574], ["M9", 82.000, 422.574], ["M9", 82.000, 428.574], ["M9", 82.000, 434.574], ["M9", 124.000, 45.756], ["M9", 124.000, 51.756], ["M9", 124.000, 57.756], ["M9", 118.000, 45.756], ["M9", 118.000, 51.756], ["M9", 118.000, 57.756], ["M9", 112.000, 45.756], ["M9", 112.000, 51.756], ["M9", 112.000, 57.756], ["M9", 124.000, 114.268], ["M9", 124.000, 120.268], ["M9", 124.000, 126.268], ["M9", 118.000, 114.268], ["M9", 118.000, 120.268], ["M9", 118.000, 126.268], ["M9", 112.000, 114.268], ["M9", 112.000, 120.268], ["M9", 112.000, 126.268], ["M9", 124.000, 182.781], ["M9", 124.000, 188.781], ["M9", 124.000, 194.781], ["M9", 118.000, 182.781], ["M9", 118.000, 188.781], ["M9", 118.000, 194.781], ["M9", 112.000, 182.781], ["M9", 112.000, 188.781], ["M9", 112.000, 194.781], ["M9", 124.000, 251.293], ["M9", 124.000, 257.293], ["M9", 124.000, 263.293], ["M9", 118.000, 251.293], ["M9", 118.000, 257.293], ["M9", 118.000, 263.293], ["M9", 112.000, 251.293], ["M9", 112.000, 257.293], ["M9", 112.000, 263.293], ["M9", 124.000, 319.805], ["M9", 124.000, 325.805], ["M9", 124.000, 331.805], ["M9", 118.000, 319.805], ["M9", 118.000, 325.805], ["M9", 118.000, 331.805], ["M9", 112.000, 319.805], ["M9", 112.000, 325.805], ["M9", 112.000, 331.805], ["M9", 124.000, 388.318], ["M9", 124.000, 394.318], ["M9", 124.000, 400.318], ["M9", 118.000, 388.318], ["M9", 118.000, 394.318], ["M9", 118.000, 400.318], ["M9", 112.000, 388.318], ["M9", 112.000, 394.318], ["M9", 112.000, 400.318], ["M9", 124.000, 456.830], ["M9", 124.000, 462.830], ["M9", 124.000, 468.830], ["M9", 118.000, 456.830], ["M9", 118.000, 462.830], ["M9", 118.000, 468.830], ["M9", 112.000, 456.830], ["M9", 112.000, 462.830], ["M9", 112.000, 468.830], ["M9", 160.000, 11.500], ["M9", 160.000, 17.500], ["M9", 160.000, 23.500], ["M9", 154.000, 11.500], ["M9", 154.000, 17.500], ["M9", 154.000, 23.500], ["M9", 148.000, 11.500], ["M9", 148.000, 17.500], ["M9", 148.000, 23.500], ["M9", 160.000, 80.012], ["M9", 160.000, 86.012], ["M9", 160.000, 92.012], ["M9", 154.000, 80.012], ["M9", 154.000, 86.012], ["M9", 154.000, 92.012], ["M9", 148.000, 80.012], ["M9", 148.000, 86.012], ["M9", 148.000, 92.012], ["M9", 160.000, 148.525], ["M9", 160.000, 154.525], ["M9", 160.000, 160.525], ["M9", 154.000, 148.525], ["M9", 154.000, 154.525], ["M9", 154.000, 160.525], ["M9", 148.000, 148.525], ["M9", 148.000, 154.525], ["M9", 148.000, 160.525], ["M9", 160.000, 217.037], ["M9", 160.000, 223.037], ["M9", 160.000, 229.037], ["M9", 154.000, 217.037], ["M9", 154.000, 223.037], ["M9", 154.000, 229.037], ["M9", 148.000, 217.037], ["M9", 148.000, 223.037], ["M9", 148.000, 229.037], ["M9", 160.000, 285.549], ["M9", 160.000, 291.549], ["M9", 160.000, 297.549], ["M9", 154.000, 285.549], ["M9", 154.000, 291.549], ["M9", 154.000, 297.549], ["M9", 148.000, 285.549], ["M9", 148.000, 291.549], ["M9", 148.000, 297.549], ["M9", 160.000, 354.062], ["M9", 160.000, 360.062], ["M9", 160.000, 366.062], ["M9", 154.000, 354.062], ["M9", 154.000, 360.062], ["M9", 154.000, 366.062], ["M9", 148.000, 354.062], ["M9", 148.000, 360.062], ["M9", 148.000, 366.062], ["M9", 160.000, 422.574], ["M9", 160.000, 428.574], ["M9", 160.000, 434.574], ["M9", 154.000, 422.574], ["M9", 154.000, 428.574], ["M9", 154.000, 434.574], ["M9", 148.000, 422.574], ["M9", 148.000, 428.574], ["M9", 148.000, 434.574], ["M9", 190.000, 45.756], ["M9", 190.000, 51.756], ["M9", 190.000, 57.756], ["M9", 184.000, 45.756], ["M9", 184.000, 51.756], ["M9", 184.000, 57.756], ["M9", 178.000, 45.756], ["M9", 178.000, 51.756], ["M9", 178.000, 57.756], ["M9", 190.000, 114.268], ["M9", 190.000, 120.268], ["M9", 190.000, 126.268], ["M9", 184.000, 114.268], ["M9", 184.000, 120.268], ["M9", 184.000, 126.268], ["M9", 178.000, 114.268], ["M9", 178.000, 120.268], ["M9", 178.000, 126.268], ["M9", 190.000, 182.781], ["M9", 190.000, 188.781], ["M9", 190.000, 194.781], ["M9", 184.000, 182.781], ["M9", 184.000, 188.781], ["M9", 184.000, 194.781], ["M9", 178.000, 182.781], ["M9", 178.000, 188.781], ["M9", 178.000, 194.781], ["M9", 190.000, 251.293], ["M9", 190.000, 257.293], ["M9", 190.000, 263.293], ["M9", 184.000, 251.293], ["M9", 184.000, 257.293], ["M9", 184.000, 263.293], ["M9", 178.000, 251.293], ["M9", 178.000, 257.293], ["M9", 178.000, 263.293], ["M9", 190.000, 319.805], ["M9", 190.000, 325.805], ["M9", 190.000, 331.805], ["M9", 184.000, 319.805], ["M9", 184.000, 325.805], ["M9", 184.000, 331.805], ["M9", 178.000, 319.805], ["M9", 178.000, 325.805], ["M9", 178.000, 331.805], ["M9", 190.000, 388.318], ["M9", 190.000, 394.318], ["M9", 190.000, 400.318], ["M9", 184.000, 388.318], ["M9", 184.000, 394.318], ["M9", 184.000, 400.318], ["M9", 178.000, 388.318], ["M9", 178.000, 394.318], ["M9", 178.000, 400.318], ["M9", 190.000, 456.830], ["M9", 190.000, 462.830], ["M9", 190.000, 468.830], ["M9", 184.000, 456.830], ["M9", 184.000, 462.830], ["M9", 184.000, 468.830], ["M9", 178.000, 456.830], ["M9", 178.000, 462.830], ["M9", 178.000, 468.830], ["M9", 226.000, 11.500], ["M9", 226.000, 17.500], ["M9", 226.000, 23.500], ["M9", 220.000, 11.500], ["M9", 220.000, 17.500], ["M9", 220.000, 23.500], ["M9", 214.000, 11.500], ["M9", 214.000, 17.500], ["M9", 214.000, 23.500], ["M9", 226.000, 80.012], ["M9", 226.000, 86.012], ["M9", 226.000, 92.012], ["M9", 220.000, 80.012], ["M9", 220.000, 86.012], ["M9", 220.000, 92.012], ["M9", 214.000, 80.012], ["M9", 214.000, 86.012], ["M9", 214.000, 92.012], ["M9", 226.000, 148.525], ["M9", 226.000, 154.525], ["M9", 226.000, 160.525], ["M9", 220.000, 148.525], ["M9", 220.000, 154.525], ["M9", 220.000, 160.525], ["M9", 214.000, 148.525], ["M9", 214.000, 154.525], ["M9", 214.000, 160.525], ["M9", 226.000, 217.037], ["M9", 226.000, 223.037], ["M9", 226.000, 229.037], ["M9", 220.000, 217.037], ["M9", 220.000, 223.037], ["M9", 220.000, 229.037], ["M9", 214.000, 217.037], ["M9", 214.000, 223.037], ["M9", 214.000, 229.037], ["M9", 226.000, 285.549], ["M9", 226.000, 291.549], ["M9", 226.000, 297.549], ["M9", 220.000, 285.549], ["M9", 220.000, 291.549], ["M9", 220.000, 297.549], ["M9", 214.000, 285.549], ["M9", 214.000, 291.549], ["M9", 214.000, 297.549], ["M9", 226.000, 354.062], ["M9", 226.000, 360.062], ["M9", 226.000, 366.062], ["M9", 220.000, 354.062], ["M9", 220.000, 360.062], ["M9", 220.000, 366.062], ["M9", 214.000, 354.062], ["M9", 214.000, 360.062], ["M9", 214.000, 366.062], ["M9", 226.000, 422.574], ["M9", 226.000, 428.574], ["M9", 226.000, 434.574], ["M9", 220.000, 422.574], ["M9", 220.000, 428.574], ["M9", 220.000, 434.574], ["M9", 214.000, 422.574], ["M9", 214.000, 428.574], ["M9", 214.000, 434.574], ["M9", 262.000, 45.756], ["M9", 262.000, 51.756], ["M9", 262.000, 57.756], ["M9", 256.000, 45.756], ["M9", 256.000, 51.756], ["M9", 256.000, 57.756], ["M9", 250.000, 45.756], ["M9", 250.000, 51.756], ["M9", 250.000, 57.756], ["M9", 262.000, 114.268], ["M9", 262.000, 120.268], ["M9", 262.000, 126.268], ["M9", 256.000, 114.268], ["M9", 256.000, 120.268], ["M9", 256.000, 126.268], ["M9", 250.000, 114.268], ["M9", 250.000, 120.268], ["M9", 250.000, 126.268], ["M9", 262.000, 182.781], ["M9", 262.000, 188.781], ["M9", 262.000, 194.781], ["M9", 256.000, 182.781], ["M9", 256.000, 188.781], ["M9", 256.000, 194.781], ["M9", 250.000, 182.781], ["M9", 250.000, 188.781], ["M9", 250.000, 194.781], ["M9", 292.000, 11.500], ["M9", 292.000, 17.500], ["M9", 292.000, 23.500], ["M9", 286.000, 11.500], ["M9", 286.000, 17.500], ["M9", 286.000, 23.500], ["M9", 280.000, 11.500], ["M9", 280.000, 17.500], ["M9", 280.000, 23.500], ["M9", 292.000, 80.012], ["M9", 292.000, 86.012], ["M9", 292.000, 92.012], ["M9", 286.000, 80.012], ["M9", 286.000, 86.012], ["M9", 286.000, 92.012], ["M9", 280.000, 80.012], ["M9", 280.000, 86.012], ["M9", 280.000, 92.012], ["M9", 292.000, 148.525], ["M9", 292.000, 154.525], ["M9", 292.000, 160.525], ["M9", 286.000, 148.525], ["M9", 286.000, 154.525], ["M9", 286.000, 160.525], ["M9", 280.000, 148.525], ["M9", 280.000, 154.525], ["M9", 280.000, 160.525], ["M9", 292.000, 217.037], ["M9", 292.000, 223.037], ["M9", 292.000, 229.037], ["M9", 286.000, 217.037], ["M9", 286.000, 223.037], ["M9", 286.000, 229.037], ["M9", 280.000, 217.037], ["M9", 280.000, 223.037], ["M9", 280.000, 229.037], ["M9", 328.000, 45.756], ["M9", 328.000, 51.756], ["M9", 328.000, 57.756], ["M9", 322.000, 45.756], ["M9", 322.000, 51.756], ["M9", 322.000, 57.756], ["M9", 316.000, 45.756], ["M9", 316.000, 51.756], ["M9", 316.000, 57.756], ["M9", 328.000, 114.268], ["M9", 328.000, 120.268], ["M9", 328.000, 126.268], ["M9", 322.000, 114.268], ["M9", 322.000, 120.268], ["M9", 322.000, 126.268], ["M9", 316.000, 114.268], ["M9", 316.000, 120.268], ["M9", 316.000, 126.268], ["M9", 328.000, 182.781], ["M9", 328.000, 188.781], ["M9", 328.000, 194.781], ["M9", 322.000, 182.781], ["M9", 322.000, 188.781], ["M9", 322.000, 194.781], ["M9", 316.000, 182.781], ["M9", 316.000, 188.781], ["M9", 316.000, 194.781], ["M9", 364.000, 11.500], ["M9", 364.000, 17.500], ["M9", 364.000, 23.500], ["M9", 358.000, 11.500], ["M9", 358.000, 17.500], ["M9", 358.000, 23.500], ["M9", 352.000, 11.500], ["M9", 352.000, 17.500], ["M9", 352.000, 23.500], ["M9", 364.000, 80.012], ["M9", 364.000, 86.012], ["M9", 364.000, 92.012], ["M9", 358.000, 80.012], ["M9", 358.000, 86.012], ["M9", 358.000, 92.012], ["M9", 352.000, 80.012], ["M9", 352.000, 86.012], ["M9", 352.000, 92.012], ["M9", 364.000, 148.525], ["M9", 364.000, 154.525], ["M9", 364.000, 160.525], ["M9", 358.000, 148.525], ["M9", 358.000, 154.525], ["M9", 358.000, 160.525], ["M9", 352.000, 148.525], ["M9", 352.000, 154.525], ["M9", 352.000, 160.525], ["M9", 364.000, 217.037], ["M9", 364.000, 223.037], ["M9", 364.000, 229.037], ["M9", 358.000, 217.037], ["M9", 358.000, 223.037], ["M9", 358.000, 229.037], ["M9", 352.000, 217.037], ["M9", 352.000, 223.037], ["M9", 352.000, 229.037], ["M9", 394.000, 45.756], ["M9", 394.000, 51.756], ["M9", 394.000, 57.756], ["M9", 388.000, 45.756], ["M9", 388.000, 51.756], ["M9", 388.000, 57.756], ["M9", 382.000, 45.756], ["M9", 382.000, 51.756], ["M9", 382.000, 57.756], ["M9", 394.000, 114.268], ["M9", 394.000, 120.268], ["M9", 394.000, 126.268], ["M9", 388.000, 114.268], ["M9", 388.000, 120.268], ["M9", 388.000, 126.268], ["M9", 382.000, 114.268], ["M9", 382.000, 120.268], ["M9", 382.000, 126.268], ["M9", 394.000, 182.781], ["M9", 394.000, 188.781], ["M9", 394.000, 194.781], ["M9", 388.000, 182.781], ["M9", 388.000, 188.781], ["M9", 388.000, 194.781], ["M9", 382.000, 182.781], ["M9", 382.000, 188.781], ["M9", 382.000, 194.781], ["M9", 430.000, 11.500], ["M9", 430.000, 17.500], ["M9", 430.000, 23.500], ["M9", 424.000, 11.500], ["M9", 424.000, 17.500], ["M9", 424.000, 23.500], ["M9", 418.000, 11.500], ["M9", 418.000, 17.500], ["M9", 418.000, 23.500], ["M9", 430.000, 80.012], ["M9", 430.000, 86.012], ["M9", 430.000, 92.012], ["M9", 424.000, 80.012], ["M9", 424.000, 86.012], ["M9", 424.000, 92.012], ["M9", 418.000, 80.012], ["M9", 418.000, 86.012], ["M9", 418.000, 92.012], ["M9", 430.000, 148.525], ["M9", 430.000, 154.525], ["M9", 430.000, 160.525], ["M9", 424.000, 148.525], ["M9", 424.000, 154.525], ["M9", 424.000, 160.525], ["M9", 418.000, 148.525], ["M9", 418.000, 154.525], ["M9", 418.000, 160.525], ["M9", 430.000, 217.037], ["M9", 430.000, 223.037], ["M9", 430.000, 229.037], ["M9", 424.000, 217.037], ["M9", 424.000, 223.037], ["M9", 424.000, 229.037], ["M9", 418.000, 217.037], ["M9", 418.000, 223.037], ["M9", 418.000, 229.037]]
sources.VSS = [["M9", 25.000, 45.756], ["M9", 25.000, 51.756], ["M9", 25.000, 57.756], ["M9", 19.000, 45.756], ["M9", 19.000, 51.756], ["M9", 19.000, 57.756], ["M9", 13.000, 45.756], ["M9", 13.000, 51.756], ["M9", 13.000, 57.756], ["M9", 25.000, 114.268], ["M9", 25.000, 120.268], ["M9", 25.000, 126.268], ["M9", 19.000, 114.268], ["M9", 19.000, 120.268], ["M9", 19.000, 126.268], ["M9", 13.000, 114.268], ["M9", 13.000, 120.268], ["M9", 13.000, 126.268], ["M9", 25.000, 182.781], ["M9", 25.000, 188.781], ["M9", 25.000, 194.781], ["M9", 19.000, 182.781], ["M9", 19.000, 188.781], ["M9", 19.000, 194.781], ["M9", 13.000, 182.781], ["M9", 13.000, 188.781], ["M9", 13.000, 194.781], ["M9", 25.000, 251.293], ["M9", 25.000, 257.293], ["M9", 25.000, 263.293], ["M9", 19.000, 251.293], ["M9", 19.000, 257.293], ["M9", 19.000, 263.293], ["M9", 13.000, 251.293], ["M9", 13.000, 257.293], ["M9", 13.000, 263.293], ["M9", 25.000, 319.805], ["M9", 25.000, 325.805], ["M9", 25.000, 331.805], ["M9", 19.000, 319.805], ["M9", 19.000, 325.805], ["M9", 19.000, 331.805], ["M9", 13.000, 319.805], ["M9", 13.000, 325.805], ["M9", 13.000, 331.805], ["M9", 25.000, 388.318], ["M9", 25.000, 394.318], ["M9", 25.000, 400.318], ["M9", 19.000, 388.318], ["M9", 19.000, 394.318], ["M9", 19.000, 400.318], ["M9", 13.000, 388.318], ["M9", 13.000, 394.318], ["M9", 13.000, 400.318], ["M9", 25.000, 456.830], ["M9", 25.000, 462.830], ["M9", 25.000, 468.830], ["M9", 19.000, 456.830], ["M9", 19.000, 462.830], ["M9", 19.000, 468.830], ["M9", 13.000, 456.830], ["M9", 13.000, 462.830], ["M9", 13.000, 468.830], ["M9", 55.000, 11.500], ["M9", 55.000, 17.500], ["M9", 55.000, 23.500], ["M9", 49.000, 11.500], ["M9", 49.000, 17.500], ["M9", 49.000, 23.500], ["M9", 43.000, 11.500], ["M9", 43.000, 17.500], ["M9", 43.000, 23.500], ["M9", 55.000, 80.012], ["M9", 55.000, 86.012], ["M9", 55.000, 92.012], ["M9", 49.000, 80.012], ["M9", 49.000, 86.012], ["M9", 49.000, 92.012], ["M9", 43.000, 80.012], ["M9", 43.000, 86.012], ["M9", 43.000, 92.012], ["M9", 55.000, 148.525], ["M9", 55.000, 154.525], ["M9", 55.000, 160.525], ["M9", 49.000, 148.525], ["M9", 49.000, 154.525], ["M9", 49.000, 160.525], ["M9", 43.000, 148.525], ["M9", 43.000, 154.525], ["M9", 43.000, 160.525], ["M9", 55.000, 217.037], ["M9", 55.000, 223.037], ["M9", 55.000, 229.037], ["M9", 49.000, 217.037], ["M9", 49.000, 223.037], ["M9", 49.000, 229.037], ["M9", 43.000, 217.037], ["M9", 43.000, 223.037], ["M9", 43.000, 229.037], ["M9", 55.000, 285.549], ["M9", 55.000, 291.549], ["M9", 55.000, 297.549], ["M9", 49.000, 285.549], ["M9", 49.000, 291.549], ["M9", 49.000, 297.549], ["M9", 43.000, 285.549], ["M9", 43.000, 291.549], ["M9", 43.000, 297.549], ["M9", 55.000, 354.062], ["M9", 55.000, 360.062], ["M9", 55.000, 366.062], ["M9", 49.000, 354.062], ["M9", 49.000, 360.062], ["M9", 49.000, 366.062], ["M9", 43.000, 354.062], ["M9", 43.000, 360.062], ["M9", 43.000, 366.062], ["M9", 55.000, 422.574], ["M9", 55.000, 428.574], ["M9", 55.000, 434.574], ["M9", 49.000, 422.574], ["M9", 49.000, 428.574], ["M9", 49.000, 434.574], ["M9", 43.000, 422.574], ["M9", 43.000, 428.574], ["M9", 43.000, 434.574], ["M9", 91.000, 45.756], ["M9", 91.000, 51.756], ["M9", 91.000, 57.756], ["M9", 85.000, 45.756], ["M9", 85.000, 51.756], ["M9", 85.000, 57.756], ["M9", 79.000, 45.756], ["M9", 79.000, 51.756], ["M9", 79.000, 57.756], ["M9", 91.000, 114.268], ["M9", 91.000, 120.268], ["M9", 91.000, 126.268], ["M9", 85.000, 114.268], ["M9", 85.000, 120.268], ["M9", 85.000, 126.268], ["M9", 79.000, 114.268], ["M9", 79.000, 120.268], ["M9", 79.000, 126.268], ["M9", 91.000, 182.781], ["M9", 91.000, 188.781], ["M9", 91.000, 194.781], ["M9", 85.000, 182.781], ["M9", 85.000, 188.781], ["M9", 85.000, 194.781], ["M9", 79.000, 182.781], ["M9", 79.000, 188.781], ["M9", 79.000, 194.781], ["M9", 91.000, 251.293], ["M9", 91.000, 257.293], ["M9", 91.000, 263.293], ["M9", 85.000, 251.293], ["M9", 85.000, 257.293], ["M9", 85.000, 263.293], ["M9", 79.000, 251.293], ["M9", 79.000, 257.293], ["M9", 79.000, 263.293], ["M9", 91.000, 319.805], ["M9", 91.000, 325.805], ["M9", 91.000, 331.805], ["M9", 85.000, 319.805], ["M9", 85.000, 325.805], ["M9", 85.000, 331.805], ["M9", 79.000, 319.805], ["M9", 79.000, 325.805], ["M9", 79.000, 331.805], ["M9", 91.000, 388.318], ["M9", 91.000, 394.318], ["M9", 91.000, 400.318], ["M9", 85.000, 388.318], ["M9", 85.000, 394.318], ["M9", 85.000, 400.318], ["M9", 79.000, 388.318], ["M9", 79.000, 394.318], ["M9", 79.000, 400.318], ["M9", 91.000, 456.830], ["M9", 91.000, 462.830], ["M9", 91.000, 468.830], ["M9", 85.000, 456.830], ["M9", 85.000, 462.830], ["M9", 85.000, 468.830], ["M9", 79.000, 456.830], ["M9", 79.000, 462.830], ["M9", 79.000, 468.830], ["M9", 127.000, 11.500], ["M9", 127.000, 17.500], ["M9", 127.000, 23.500], ["M9", 121.000, 11.500], ["M9", 121.000, 17.500], ["M9", 121.000, 23.500], ["M9", 115.000, 11.500], ["M9", 115.000, 17.500], ["M9", 115.000, 23.500], ["M9", 127.000, 80.012], ["M9", 127.000, 86.012], ["M9", 127.000, 92.012], ["M9", 121.000, 80.012], ["M9", 121.000, 86.012], ["M9", 121.000, 92.012], ["M9", 115.000, 80.012], ["M9", 115.000, 86.012], ["M9", 115.000, 92.012], ["M9", 127.000, 148.525], ["M9", 127.000, 154.525], ["M9", 127.000, 160.525], ["M9", 121.000, 148.525], ["M9", 121.000, 154.525], ["M9", 121.000, 160.525], ["M9", 115.000, 148.525], ["M9", 115.000, 154.525], ["M9", 115.000, 160.525], ["M9", 127.000, 217.037], ["M9", 127.000, 223.037], ["M9", 127.000, 229.037], ["M9", 121.000, 217.037], ["M9", 121.000, 223.037], ["M9", 121.000, 229.037], ["M9", 115.000, 217.037], ["M9", 115.000, 223.037], ["M9", 115.000, 229.037], ["M9", 127.000, 285.549], ["M9", 127.000, 291.549], ["M9", 127.000, 297.549], ["M9", 121.000, 285.549], ["M9", 121.000, 291.549], ["M9", 121.000, 297.549], ["M9", 115.000, 285.549], ["M9", 115.000, 291.549], ["M9", 115.000, 297.549], ["M9", 127.000, 354.062], ["M9", 127.000, 360.062], ["M9", 127.000, 366.062], ["M9", 121.000, 354.062], ["M9", 121.000, 360.062], ["M9", 121.000, 366.062], ["M9", 115.000, 354.062], ["M9", 115.000, 360.062], ["M9", 115.000, 366.062], ["M9", 127.000, 422.574], ["M9", 127.000, 428.574], ["M9", 127.000, 434.574], ["M9", 121.000, 422.574], ["M9", 121.000, 428.574], ["M9", 121.000, 434.574], ["M9", 115.000, 422.574], ["M9", 115.000, 428.574], ["M9", 115.000, 434.574], ["M9", 157.000, 45.756], ["M9", 157.000, 51.756], ["M9", 157.000, 57.756], ["M9", 151.000, 45.756], ["M9", 151.000, 51.756], ["M9", 151.000, 57.756], ["M9", 145.000, 45.756], ["M9", 145.000, 51.756], ["M9", 145.000, 57.756], ["M9", 157.000, 114.268], ["M9", 157.000, 120.268], ["M9", 157.000, 126.268], ["M9", 151.000, 114.268], ["M9", 151.000, 120.268], ["M9", 151.000, 126.268], ["M9", 145.000, 114.268], ["M9", 145.000, 120.268], ["M9", 145.000, 126.268], ["M9", 157.000, 182.781], ["M9", 157.000, 188.781], ["M9", 157.000, 194.781], ["M9", 151.000, 182.781], ["M9", 151.000, 188.781], ["M9", 151.000, 194.781], ["M9", 145.000, 182.781], ["M9", 145.000, 188.781], ["M9", 145.000, 194.781], ["M9", 157.000, 251.293], ["M9", 157.000, 257.293], ["M9", 157.000, 263.293], ["M9", 151.000, 251.293], ["M9", 151.000, 257.293], ["M9", 151.000, 263.293], ["M9", 145.000, 251.293], ["M9", 145.000, 257.293], ["M9", 145.000, 263.293], ["M9", 157.000, 319.805], ["M9", 157.000, 325.805], ["M9", 157.000, 331.805], ["M9", 151.000, 319.805], ["M9", 151.000, 325.805], ["M9", 151.000, 331.805], ["M9", 145.000, 319.805], ["M9", 145.000, 325.805], ["M9", 145.000, 331.805], ["M9", 157.000, 388.318], ["M9", 157.000, 394.318], ["M9", 157.000, 400.318], ["M9", 151.000, 388.318], ["M9", 151.000, 394.318], ["M9", 151.000, 400.318], ["M9", 145.000, 388.318], ["M9", 145.000, 394.318], ["M9", 145.000, 400.318], ["M9", 157.000, 456.830], ["M9", 157.000, 462.830], ["M9", 157.000, 468.830], ["M9", 151.000, 456.830], ["M9", 151.000, 462.830], ["M9", 151.000, 468.830], ["M9", 145.000, 456.830], ["M9", 145.000, 462.830], ["M9", 145.000, 468.830], ["M9", 193.000, 11.500], ["M9", 193.000, 17.500], ["M9", 193.000, 23.500], ["M9", 187.000, 11.500], ["M9", 187.000, 17.500], ["M9", 187.000, 23.500], ["M9", 181.000, 11.500], ["M9", 181.000, 17.500], ["M9", 181.000, 23.500], ["M9", 193.000, 80.012], ["M9", 193.000, 86.012], ["M9", 193.000, 92.012], ["M9", 187.000, 80.012], ["M9", 187.000, 86.012], ["M9", 187.000, 92.012], ["M9", 181.000, 80.012], ["M9", 181.000, 86.012], ["M9", 181.000, 92.012], ["M9", 193.000, 148.525], ["M9", 193.000, 154.525], ["M9", 193.000, 160.525], ["M9", 187.000, 148.525], ["M9", 187.000, 154.525], ["M9", 187.000, 160.525], ["M9", 181.000, 148.525], ["M9", 181.000, 154.525], ["M9", 181.000, 160.525], ["M9", 193.000, 217.037], ["M9", 193.000, 223.037], ["M9", 193.000, 229.037], ["M9", 187.000, 217.037], ["M9", 187.000, 223.037], ["M9", 187.000, 229.037], ["M9", 181.000, 217.037], ["M9", 181.000, 223.037], ["M9", 181.000, 229.037], ["M9", 193.000, 285.549], ["M9", 193.000, 291.549], ["M9", 193.000, 297.549], ["M9", 187.000, 285.549], ["M9", 187.000, 291.549], ["M9", 187.000, 297.549], ["M9", 181.000, 285.549], ["M9", 181.000, 291.549], ["M9", 181.000, 297.549], ["M9", 193.000, 354.062], ["M9", 193.000, 360.062], ["M9", 193.000, 366.062], ["M9", 187.000, 354.062], ["M9", 187.000, 360.062], ["M9", 187.000, 366.062], ["M9", 181.000, 354.062], ["M9", 181.000, 360.062], ["M9", 181.000, 366.062], ["M9", 193.000, 422.574], ["M9", 193.000, 428.574], ["M9", 193.000, 434.574], ["M9", 187.000, 422.574], ["M9", 187.000, 428.574], ["M9", 187.000, 434.574], ["M9", 181.000, 422.574], ["M9", 181.000, 428.574], ["M9", 181.000, 434.574], ["M9", 229.000, 45.756], ["M9", 229.000, 51.756], ["M9", 229.000, 57.756], ["M9", 223.000, 45.756], ["M9", 223.000, 51.756], ["M9", 223.000, 57.756], ["M9", 217.000, 45.756], ["M9", 217.000, 51.756], ["M9", 217.000, 57.756], ["M9", 229.000, 114.268], ["M9", 229.000, 120.268], ["M9", 229.000, 126.268], ["M9", 223.000, 114.268], ["M9", 223.000, 120.268], ["M9", 223.000, 126.268], ["M9", 217.000, 114.268], ["M9", 217.000, 120.268], ["M9", 217.000, 126.268], ["M9", 229.000, 182.781], ["M9", 229.000, 188.781], ["M9", 229.000, 194.781], ["M9", 223.000, 182.781], ["M9", 223.000, 188.781], ["M9", 223.000, 194.781], ["M9", 217.000, 182.781], ["M9", 217.000, 188.781], ["M9", 217.000, 194.781], ["M9", 229.000, 251.293], ["M9", 229.000, 257.293], ["M9", 229.000, 263.293], ["M9", 223.000, 251.293], ["M9", 223.000, 257.293], ["M9", 223.000, 263.293], ["M9", 217.000, 251.293], ["M9", 217.000, 257.293], ["M9", 217.000, 263.293], ["M9", 229.000, 319.805], ["M9", 229.000, 325.805], ["M9", 229.000, 331.805], ["M9", 223.000, 319.805], ["M9", 223.000, 325.805], ["M9", 223.000, 331.805], ["M9", 217.000, 319.805], ["M9", 217.000, 325.805], ["M9", 217.000, 331.805], ["M9", 229.000, 388.318], ["M9", 229.000, 394.318], ["M9", 229.000, 400.318], ["M9", 223.000, 388.318], ["M9", 223.000, 394.318], ["M9", 223.000, 400.318], ["M9", 217.000, 388.318], ["M9", 217.000, 394.318], ["M9", 217.000, 400.318], ["M9", 229.000, 456.830], ["M9", 229.000, 462.830], ["M9", 229.000, 468.830], ["M9", 223.000, 456.830], ["M9", 223.000, 462.830], ["M9", 223.000, 468.830], ["M9", 217.000, 456.830], ["M9", 217.000, 462.830], ["M9", 217.000, 468.830], ["M9", 259.000, 11.500], ["M9", 259.000, 17.500], ["M9", 259.000, 23.500], ["M9", 253.000, 11.500], ["M9", 253.000, 17.500], ["M9", 253.000, 23.500], ["M9", 247.000, 11.500], ["M9", 247.000, 17.500], ["M9", 247.000, 23.500], ["M9", 259.000, 80.012], ["M9", 259.000, 86.012], ["M9", 259.000, 92.012], ["M9", 253.000, 80.012], ["M9", 253.000, 86.012], ["M9", 253.000, 92.012], ["M9", 247.000, 80.012], ["M9", 247.000, 86.012], ["M9", 247.000, 92.012], ["M9", 259.000, 148.525], ["M9", 259.000, 154.525], ["M9", 259.000, 160.525], ["M9", 253.000, 148.525], ["M9", 253.000, 154.525], ["M9", 253.000, 160.525], ["M9", 247.000, 148.525], ["M9", 247.000, 154.525], ["M9", 247.000, 160.525], ["M9", 259.000, 217.037], ["M9", 259.000, 223.037], ["M9", 259.000, 229.037], ["M9", 253.000, 217.037], ["M9", 253.000, 223.037], ["M9", 253.000, 229.037], ["M9", 247.000, 217.037], ["M9", 247.000, 223.037], ["M9", 247.000, 229.037], ["M9", 295.000, 45.756], ["M9", 295.000, 51.756], ["M9", 295.000, 57.756], ["M9", 289.000, 45.756], ["M9", 289.000, 51.756], ["M9", 289.000, 57.756], ["M9", 283.000, 45.756], ["M9", 283.000, 51.756], ["M9", 283.000, 57.756], ["M9", 295.000, 114.268], ["M9", 295.000, 120.268], ["M9", 295.000, 126.268], ["M9", 289.000, 114.268], ["M9", 289.000, 120.268], ["M9", 289.000, 126.268], ["M9", 283.000, 114.268], ["M9", 283.000, 120.268], ["M9", 283.000, 126.268], ["M9", 295.000, 182.781], ["M9", 295.000, 188.781], ["M9", 295.000, 194.781], ["M9", 289.000, 182.781], ["M9", 289.000, 188.781], ["M9", 289.000, 194.781], ["M9", 283.000, 182.781], ["M9", 283.000, 188.781], ["M9", 283.000, 194.781], ["M9", 325.000, 11.500], ["M9", 325.000, 17.500], ["M9", 325.000, 23.500], ["M9", 319.000, 11.500], ["M9", 319.000, 17.500], ["M9", 319.000, 23.500], ["M9", 313.000, 11.500], ["M9", 313.000, 17.500], ["M9", 313.000, 23.500], ["M9", 325.000, 80.012], ["M9", 325.000, 86.012], ["M9", 325.000, 92.012], ["M9", 319.000, 80.012], ["M9", 319.000, 86.012], ["M9", 319.000, 92.012], ["M9", 313.000, 80.012], ["M9", 313.000, 86.012], ["M9", 313.000, 92.012], ["M9", 325.000, 148.525], ["M9", 325.000, 154.525], ["M9", 325.000, 160.525], ["M9", 319.000, 148.525], ["M9", 319.000, 154.525], ["M9", 319.000, 160.525], ["M9", 313.000, 148.525], ["M9", 313.000, 154.525], ["M9", 313.000, 160.525], ["M9", 325.000, 217.037], ["M9", 325.000, 223.037], ["M9", 325.000, 229.037], ["M9", 319.000, 217.037], ["M9", 319.000, 223.037], ["M9", 319.000, 229.037], ["M9", 313.000, 217.037], ["M9", 313.000, 223.037], ["M9", 313.000, 229.037], ["M9", 361.000, 45.756], ["M9", 361.000, 51.756], ["M9", 361.000, 57.756], ["M9", 355.000, 45.756], ["M9", 355.000, 51.756], ["M9", 355.000, 57.756], ["M9", 349.000, 45.756], ["M9", 349.000, 51.756], ["M9", 349.000, 57.756], ["M9", 361.000, 114.268], ["M9", 361.000, 120.268], ["M9", 361.000, 126.268], ["M9", 355.000, 114.268], ["M9", 355.000, 120.268], ["M9", 355.000, 126.268], ["M9", 349.000, 114.268], ["M9", 349.000, 120.268], ["M9", 349.000, 126.268], ["M9", 361.000, 182.781], ["M9", 361.000, 188.781], ["M9", 361.000, 194.781], ["M9", 355.000, 182.781], ["M9", 355.000, 188.781], ["M9", 355.000, 194.781], ["M9", 349.000, 182.781], ["M9", 349.000, 188.781], ["M9", 349.000, 194.781], ["M9", 397.000, 11.500], ["M9", 397.000, 17.500], ["M9", 397.000, 23.500], ["M9", 391.000, 11.500], ["M9", 391.000, 17.500], ["M9", 391.000, 23.500], ["M9", 385.000, 11.500], ["M9", 385.000, 17.500], ["M9", 385.000, 23.500], ["M9", 397.000, 80.012], ["M9", 397.000, 86.012], ["M9", 397.000, 92.012], ["M9", 391.000, 80.012], ["M9", 391.000, 86.012], ["M9", 391.000, 92.012], ["M9", 385.000, 80.012], ["M9", 385.000, 86.012], ["M9", 385.000, 92.012], ["M9", 397.000, 148.525], ["M9", 397.000, 154.525], ["M9", 397.000, 160.525], ["M9", 391.000, 148.525], ["M9", 391.000, 154.525], ["M9", 391.000, 160.525], ["M9", 385.000, 148.525], ["M9", 385.000, 154.525], ["M9", 385.000, 160.525], ["M9", 397.000, 217.037], ["M9", 397.000, 223.037], ["M9", 397.000, 229.037], ["M9", 391.000, 217.037], ["M9", 391.000, 223.037], ["M9", 391.000, 229.037], ["M9", 385.000, 217.037], ["M9", 385.000, 223.037], ["M9", 385.000, 229.037], ["M9", 427.000, 45.756], ["M9", 427.000, 51.756], ["M9", 427.000, 57.756], ["M9", 421.000, 45.756], ["M9", 421.000, 51.756], ["M9", 421.000, 57.756], ["M9", 415.000, 45.756], ["M9", 415.000, 51.756], ["M9", 415.000, 57.756], ["M9", 427.000, 114.268], ["M9", 427.000, 120.268], ["M9", 427.000, 126.268], ["M9", 421.000, 114.268], ["M9", 421.000, 120.268], ["M9", 421.000, 126.268], ["M9", 415.000, 114.268], ["M9", 415.000, 120.268], ["M9", 415.000, 126.268], ["M9", 427.000, 182.781], ["M9", 427.000, 188.781], ["M9", 427.000, 194.781], ["M9", 421.000, 182.781], ["M9", 421.000, 188.781], ["M9", 421.000, 194.781], ["M9", 415.000, 182.781], ["M9", 415.000, 188.781], ["M9", 415.000, 194.781]]
