design = "designs/rsv_engine.json"

[[mode]]
name = "func"
sdc = ["constraints/rsv_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsv_engine.shift.sdc"]

[[macro]]
name = "rsv_slice"
lef = "build/rsv_slice/rsv_slice.lef"
gds = "build/rsv_slice/final.gds"
lib = { slow = "build/rsv_slice/rsv_slice_slow.lib", typical = "build/rsv_slice/rsv_slice_typical.lib", fast = "build/rsv_slice/rsv_slice_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; the swap also puts test_mode on the test enable of the clock gates that synthesis inferred, whose enable it ties low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronised into both clock domains"

# Shift mode has no crossing: there the sign-off run finds none to list.

# The register port's crossings between clk_reg and clk (rsv_cdc_fifo, rsv_reg_port, rsv_regs)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.fifo_reset_ack", "u_regs.asking", "u_request_fifo.read_gray", "u_request_fifo.write_gray",
        "u_response_fifo.read_gray", "u_response_fifo.write_gray"]
modes = ["func"]
reason = "Gray-coded FIFO pointers, each bit through a two-stage synchroniser; the FIFO reset request and its acknowledge, single bits through two-stage synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.mem"]
to = ["u_regs.request_addr", "u_regs.request_wdata", "u_regs.request_write"]
modes = ["func"]
reason = "FIFO words written on clk_reg, read on clk only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_response_fifo.mem"]
to = ["u_reg_port.reg_rdata"]
modes = ["func"]
reason = "FIFO words written on clk, read on clk_reg only once the synchronised write pointer shows them written"

# Scan ports: held still by scan_en in func, the tester's budget in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Functional ports keep their budgets in shift mode.
[[timing.port]]
name = "rdret_*"
modes = ["shift"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "rdreq_*"
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "wr_*"
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Rate over the edge range (no mixed tiles to a quarter of the pixels on an edge) and one-fragment pixels copied exactly
[[extra_bench]]
top = "rsv_engine_rate_tb"
files = ["tb/rsv_case_image.sv", "tb/rsv_fabric_model.sv", "tb/rsv_reg_host.sv", "tb/rsv_engine_rate_tb.sv"]
plusargs = ["+test=rate0", "+test=rate5", "+test=rate10", "+test=rate20", "+test=quarter", "+test=wide20",
            "+test=single128", "+test=copy", "+test=frag55", "+test=fragmix", "+test=fraghalf", "+test=fragwork"]
timescale = "1ns/1ps"
