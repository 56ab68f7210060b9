# Occupancy imager and rearrangement assigner, sign-off settings shared by the base and the ECO

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched by location after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_buffer.write_gray", "u_pixel_buffer.read_gray", "u_pixel_buffer.drop_gray"]
reason = "Gray-coded write and read pointers and drop count of the pixel buffer: one bit changes per step, and each bit passes a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_regs.response_toggle"]
reason = "request and acknowledge toggles of the register handshake between the ring and core clocks, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_buffer.cam_active"]
reason = "level that tells the core side the camera side stores beats; it changes only at a camera or core reset and passes a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_wdata"]
to = ["u_regs.access_write", "u_regs.access_address", "u_regs.access_wdata"]
reason = "request held by the ring node from its toggle until the acknowledge; the core takes it only once the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_error", "u_regs.response_rdata"]
to = ["u_ring_node.result_error", "u_ring_node.result_data"]
reason = "response held by the core from its acknowledge toggle until the next request; the ring node takes it only once the synchronized acknowledge equals its request toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_in_tables.stage1", "u_core_in_cam.stage1", "u_core_in_ring.stage1"]
modes = ["func"]
reason = "core reset: asserted at any time, released through the core's own reset synchronizer, and its level synchronized into the core clock for the site tables and the logic that feeds them, and into the camera and ring clocks for their synchronous clears"

[[crossing]]
scheme = "reset"
from = ["rst_cam_n"]
to = ["u_cam_reset.stage1", "u_cam_reset.stage2", "u_cam_in_core.stage1"]
modes = ["func"]
reason = "camera reset: asserted at any time, released through the camera's own reset synchronizer, and its level synchronized into the core clock for its synchronous clear"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2", "u_ring_in_core.stage1"]
modes = ["func"]
reason = "ring reset: asserted at any time, released through the ring's own reset synchronizer, and its level synchronized into the core clock for its synchronous clear"

# Coverage
[[coverage.exclude]]
module = "ora_solver"
text = ["if (n_rows == 7'd0) begin"]
reason = "the control starts the solver only when compaction has listed at least one row, and ends a run with no row itself"

[[coverage.exclude]]
module = "ora_solver"
text = ["default: begin"]
reason = "the state register is written only with the nine values of its enumeration, so the default item is never taken"
