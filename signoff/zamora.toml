# Zamora-TM chip: the implementation's part of the sign-off configuration
include = "signoff/zamora.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
variant = "fix"

[files]
synth = "$flow/results/ihp-sg13g2/zamora/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/zamora/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/bist.sdc"]

# corners: the kit's three, with the pad library beside each
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ports that the specification leaves to the design: board drivers, the
# loads of the 4 mA outputs, in_clav's window and the scan-shift budgets
[[timing.port]]
name = ["in_clav"]
modes = ["func", "bist"]
output_ns = [-1.0, 4.0]

[[timing.port]]
name = ["in_clav", "irq_n", "spi_miso"]
load_ff = 7000

[[timing.port]]
name = ["eg_clk"]
modes = ["shift"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [10.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"

# board loads above the output pads' own limits
[[timing.offset]]
name = ["u_core.u_ingress_port.in_clav$_DFF_PN0_"]
reason = "in_clav's register is clocked by a mux of its own beside the in_clk pad, about 2.4 ns ahead of clk_in's tree at the slow corner, since its pad alone takes 4.0 ns into the SAR's 7 pF and in_clav must be valid 4.0 ns before the next in_clk edge at the pin"

[[timing.macro_pin]]
name = ["pad_eg_data_*/pad", "pad_eg_soc/pad", "pad_eg_enb_n_*/pad", "pad_eg_clk/pad", "pad_spi_miso/pad", "pad_in_clav/pad", "pad_irq_n/pad"]
reason = "the framers' 8 pF and the 7 pF of the host and SAR inputs lie above the output pads' Liberty limits (2.63 pF, 1.2 ns) but inside their tables"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, the six chains and their lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join chain segments on different clock branches"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["eg_clav"]
to = ["u_core.u_egress_port.g_clav[*].u_clav_sync.meta"]
reason = "each framer's Clav is asynchronous to clk_eg"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_egress_fifo[*].u_egress_fifo.u_reader.read_ack", "u_core.g_egress_fifo[*].u_egress_fifo.u_reader.read_ask", "u_core.g_egress_fifo[*].u_egress_fifo.u_reader.read_pointer", "u_core.g_egress_fifo[*].u_egress_fifo.u_writer.flush_request", "u_core.g_egress_fifo[*].u_egress_fifo.u_writer.write_pointer", "u_core.u_ingress_fifo.u_reader.read_ack", "u_core.u_ingress_fifo.u_reader.read_ask", "u_core.u_ingress_fifo.u_reader.read_pointer", "u_core.u_ingress_fifo.u_writer.flush_request", "u_core.u_ingress_fifo.u_writer.write_pointer", "u_core.u_ingress_port.soc_error_toggle", "u_core.u_registers.accept_enable", "u_core.u_registers.latency_clear_toggle", "u_core.u_spi_target.req_toggle"]
reason = "Johnson-coded cell pointers and the flush handshake of the three cell FIFOs, the SPI request toggle, the ingress error and latency clear toggles and the ingress enable, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_registers.control"]
to = ["u_core.u_clock_reset.*"]
reason = "the chip reset and the soft reset bits assert each domain's reset synchronizer, which releases it on that domain's clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the SPI logic is reset straight from rst_n and spi_cs_n, because SCLK runs only during a transfer; the host's first edge comes half an SCLK period after spi_cs_n falls"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.req_write", "u_core.u_spi_target.req_wdata", "u_core.u_spi_target.req_addr"]
to = ["u_core.u_registers.request_write", "u_core.u_registers.request_wdata", "u_core.u_registers.request_addr"]
reason = "the SPI target holds the request fields until its next request, and the register file takes them through a clock gate opened by the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_egress_fifo[*].u_egress_fifo.g_slot[*].slot_data", "u_core.u_ingress_fifo.g_slot[*].g_word[*].word_data"]
reason = "FIFO cell words are written before the write pointer moves and read only once the synchronized pointer shows them"

[[crossing]]
scheme = "other"
from = ["u_core.u_registers.spi_rdata"]
reason = "held data: the core answers within 31 core cycles (263 ns) of a read request, and the SPI target loads the answer 8 SCLK periods (320 ns) after the request"

[[crossing]]
scheme = "static"
from = ["u_core.u_egress_port.launch_latency_max"]
to = ["u_core.u_registers.spi_rdata"]
reason = "LAUNCH_MAX is read only while no traffic flows, as the interface specification says, so it is steady"

# stuck read bits, RTL and final netlist
[[fault]]
name = "rtl_payload_0_read_bit"
build = "python3 tests/faults/stuck_read_bit.py rtl u_payload_0"
fails = "bench:run/test=bist"

[[fault]]
name = "rtl_payload_1_read_bit"
build = "python3 tests/faults/stuck_read_bit.py rtl u_payload_1"
fails = "bench:run/test=bist"

[[fault]]
name = "rtl_payload_2_read_bit"
build = "python3 tests/faults/stuck_read_bit.py rtl u_payload_2"
fails = "bench:run/test=bist"

[[fault]]
name = "rtl_payload_3_read_bit"
build = "python3 tests/faults/stuck_read_bit.py rtl u_payload_3"
fails = "bench:run/test=bist"

[[fault]]
name = "rtl_payload_4_read_bit"
build = "python3 tests/faults/stuck_read_bit.py rtl u_payload_4"
fails = "bench:run/test=bist"

[[fault]]
name = "rtl_payload_5_read_bit"
build = "python3 tests/faults/stuck_read_bit.py rtl u_payload_5"
fails = "bench:run/test=bist"

[[fault]]
name = "rtl_state_read_bit"
build = "python3 tests/faults/stuck_read_bit.py rtl u_state"
fails = "bench:run/test=bist"

[[fault]]
name = "rtl_descriptor_read_bit"
build = "python3 tests/faults/stuck_read_bit.py rtl u_descriptor"
fails = "bench:run/test=bist"

[[fault]]
name = "rtl_calendar_read_bit"
build = "python3 tests/faults/stuck_read_bit.py rtl u_calendar"
fails = "bench:run/test=bist"

[[fault]]
name = "rtl_header_read_bit"
build = "python3 tests/faults/stuck_read_bit.py rtl u_header"
fails = "bench:run/test=bist"

[[fault]]
name = "rtl_slot_link_read_bit"
build = "python3 tests/faults/stuck_read_bit.py rtl u_slot_link"
fails = "bench:run/test=bist"

[[fault]]
name = "rtl_buffer_link_read_bit"
build = "python3 tests/faults/stuck_read_bit.py rtl u_buffer_link"
fails = "bench:run/test=bist"

# Each netlist fault reruns the whole gatesim (about 11 minutes at three
# jobs), so one macro of each width runs in every sign-off and the other nine
# at a release run.
[[fault]]
name = "netlist_payload_0_read_bit"
build = "python3 tests/faults/stuck_read_bit.py netlist u_payload_0 --bit 63 --value 0 --database build/flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
fails = "gatesim:final/test=bist"

[[fault]]
name = "netlist_payload_1_read_bit"
build = "python3 tests/faults/stuck_read_bit.py netlist u_payload_1 --bit 63 --value 0 --database build/flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
fails = "gatesim:final/test=bist"
release = true

[[fault]]
name = "netlist_payload_2_read_bit"
build = "python3 tests/faults/stuck_read_bit.py netlist u_payload_2 --bit 63 --value 0 --database build/flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
fails = "gatesim:final/test=bist"
release = true

[[fault]]
name = "netlist_payload_3_read_bit"
build = "python3 tests/faults/stuck_read_bit.py netlist u_payload_3 --bit 63 --value 0 --database build/flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
fails = "gatesim:final/test=bist"
release = true

[[fault]]
name = "netlist_payload_4_read_bit"
build = "python3 tests/faults/stuck_read_bit.py netlist u_payload_4 --bit 63 --value 0 --database build/flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
fails = "gatesim:final/test=bist"
release = true

[[fault]]
name = "netlist_payload_5_read_bit"
build = "python3 tests/faults/stuck_read_bit.py netlist u_payload_5 --bit 63 --value 0 --database build/flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
fails = "gatesim:final/test=bist"
release = true

[[fault]]
name = "netlist_state_read_bit"
build = "python3 tests/faults/stuck_read_bit.py netlist u_state --bit 63 --value 0 --database build/flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
fails = "gatesim:final/test=bist"
release = true

[[fault]]
name = "netlist_descriptor_read_bit"
build = "python3 tests/faults/stuck_read_bit.py netlist u_descriptor --bit 63 --value 0 --database build/flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
fails = "gatesim:final/test=bist"
release = true

[[fault]]
name = "netlist_calendar_read_bit"
build = "python3 tests/faults/stuck_read_bit.py netlist u_calendar --bit 31 --value 0 --database build/flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
fails = "gatesim:final/test=bist"

[[fault]]
name = "netlist_header_read_bit"
build = "python3 tests/faults/stuck_read_bit.py netlist u_header --bit 31 --value 0 --database build/flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
fails = "gatesim:final/test=bist"
release = true

[[fault]]
name = "netlist_slot_link_read_bit"
build = "python3 tests/faults/stuck_read_bit.py netlist u_slot_link --bit 15 --value 0 --database build/flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
fails = "gatesim:final/test=bist"
release = true

[[fault]]
name = "netlist_buffer_link_read_bit"
build = "python3 tests/faults/stuck_read_bit.py netlist u_buffer_link --bit 15 --value 0 --database build/flow/results/ihp-sg13g2/zamora/$variant/6_final.odb"
fails = "gatesim:final/test=bist"
