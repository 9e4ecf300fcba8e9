# Malatya-BIST sign-off settings that follow the design: modes, macros, scan, crossings, structure, power and
# coverage. Included by signoff/malatya_bist.toml and by the metal-only ECO trial's configuration.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, with behavioural models of our own
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# Converter port flops
[[timing.offset]]
name = ["u_dac/dac_data*", "u_dac/dac_valid*", "u_adc/word*"]
reason = "timed against the converter clock pins, not the mean arrival. The DAC flops share a leaf net with the dac_fclk forwarding path, and the ADC lane flops hang on the local adc_fclk tree at their pins"

# Crossings between adc_fclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.write_pointer[4]", "u_fifo.read_pointer[4]"]
reason = "sample FIFO pointers in Gray code, each into a two-stage synchronizer on the other side. Synthesis merges the top Gray bit of each pointer with the equal binary bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow_toggle"]
reason = "the FIFO overflow event as a toggle, held four write cycles so that the core side sees every change"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset", "u_adc_reset.reset"]
reason = "each domain's synchronized reset also clears the other side of the FIFO, through a synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage*"]
reason = "FIFO words, read only after the write pointer that covers them has passed the read side's synchronizer"

# Crossings between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ready", "u_regs.irq"]
reason = "core-ready status and interrupt levels, read by the AHB front end"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_write_data"]
reason = "address and write data, held from the request edge until the acknowledge and taken once the request is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "read data and response, held from the acknowledge edge and taken once the acknowledge is synchronized"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n"]
reason = "asserted asynchronously, each into the reset synchronizer of its own domain"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so htrans[1] alone tells a transfer from IDLE and BUSY"

# IR drop, with the activity of the bench's sustained sweep
[power]
workload = "test=workload"

# Coverage
[[coverage.exclude]]
module = "ahb_slave"
text = ["default: begin"]
reason = "the transfer state has five named codes in three bits, and every transition goes to a named code, so the default arm that recovers from codes 5 to 7 is reached from no input"
