# Dervock-NTW sign-off configuration
include = "signoff/dervock_ntw.limits.toml"
design = "design.json"
# About 190,000 placed cells: every tool gets three times its usual time
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# In shift the tester drives and samples every port on scan_clk, 2.0 ns either side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The kit ships no usable model for these three, so the project writes its own
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches join scan chains across clock domains"

# Fixed AR attributes
[[allow]]
what = "constant_output"
names = ["host_axi_arsize", "host_axi_arburst", "host_axi_arcache", "host_axi_arprot"]
reason = "Every read the engine issues has the same AXI attributes, as the port table of the host side gives them: 32-byte beats (ARSIZE 3'b101), incrementing bursts (ARBURST INCR), normal non-cacheable bufferable memory (ARCACHE 4'b0011) and unprivileged secure data access (ARPROT 3'b000)."

# Read response
[[allow]]
what = "unread_input"
names = ["host_axi_rresp[0]"]
reason = "Only RRESP bit 1 is read, because SLVERR and DECERR are both handled as a failed beat. Bit 0 tells them apart, and it would otherwise only mark EXOKAY, which cannot return because the engine never issues an exclusive read."

# R2T reserved word
[[allow]]
what = "unread_input"
names = [
  "net_r2t_data[96]", "net_r2t_data[97]", "net_r2t_data[98]", "net_r2t_data[99]",
  "net_r2t_data[100]", "net_r2t_data[101]", "net_r2t_data[102]", "net_r2t_data[103]",
  "net_r2t_data[104]", "net_r2t_data[105]", "net_r2t_data[106]", "net_r2t_data[107]",
  "net_r2t_data[108]", "net_r2t_data[109]", "net_r2t_data[110]", "net_r2t_data[111]",
  "net_r2t_data[112]", "net_r2t_data[113]", "net_r2t_data[114]", "net_r2t_data[115]",
  "net_r2t_data[116]", "net_r2t_data[117]", "net_r2t_data[118]", "net_r2t_data[119]",
  "net_r2t_data[120]", "net_r2t_data[121]", "net_r2t_data[122]", "net_r2t_data[123]",
  "net_r2t_data[124]", "net_r2t_data[125]", "net_r2t_data[126]", "net_r2t_data[127]",
]
reason = "Bits 127 to 96 carry the reserved word of the R2T header (bytes 20 to 23). The R2T checks use only CCCID, TTAG, R2TO and R2TL, so the reserved word is not read."

# Register address byte offset
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "Registers are 32 bits wide at word-aligned byte addresses, so address bits 1 and 0 are ignored, as the register port's table states."

# Reset synchronizers
# Shift mode is not searched, because it only shifts the chains and the reset ports then reach no
# register, so the resets have no entry for it.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n", "net_rst_n", "reg_rst_n"]
to = ["u_*reset*.first_stage"]
modes = ["func"]
reason = "Each asynchronous reset port is taken by two-flop reset synchronizers, one in its own domain and one in every domain that shares a crossing with it. Only the first stage sees the port, and the rest of the design takes the synchronized reset through leaf registers."

# Host port: Gray pointers of the AR, landing and doorbell FIFOs
[[crossing]]
scheme = "synchroniser"
from = [
  "u_host_port.ar_fifo.write_gray", "u_host_port.ar_fifo.read_gray",
  "u_host_port.landing_fifo.write_gray", "u_host_port.landing_fifo.fetch_gray",
  "u_host_port.doorbell_fifo.write_gray", "u_host_port.doorbell_fifo.read_gray",
]
reason = "Each FIFO pointer crosses as a Gray count, one bit changing per step, into a two-flop synchronizer of the other clock. The synchronizers are cleared only by resets already synchronized into their own clock."

# Host port: FIFO words read in the other clock
[[crossing]]
scheme = "qualified"
from = [
  "u_host_port.ar_fifo.g_entry[*].value",
  "u_host_port.landing_fifo.g_sideband[*].entry_sideband",
  "u_host_port.doorbell_fifo.g_entry[*].value",
]
reason = "The reader uses a word only from an entry that its synchronized write pointer (write_pointer_sync) shows as written. The writer changes only the entry at its own write pointer, which the reader cannot use yet, and stops while its synchronized read pointer shows the FIFO full. The landing FIFO's sideband and the doorbell FIFO's reader use only samples taken at least one core cycle after the edge where the synchronized pointer first shows the entry, at least two core cycles after it was written. The AR FIFO's output registers sample the head entry and the one after it in every host cycle, and its synchronized write pointer passes one more host flop before it shows an entry, so the host side also uses only samples taken at least one host cycle after the synchronizer first shows the entry, at least two host cycles after it was written."

# Net port: Gray pointers of the PDU, R2T and credit FIFOs
[[crossing]]
scheme = "synchroniser"
from = [
  "u_net_port.pdu_fifo.write_gray", "u_net_port.pdu_fifo.head_gray",
  "u_net_port.r2t_fifo.write_gray", "u_net_port.r2t_fifo.read_gray",
  "u_net_port.credit_fifo.write_gray", "u_net_port.credit_fifo.read_gray",
]
reason = "Each FIFO pointer crosses as a Gray count, one bit changing per step, into a two-flop synchronizer of the other clock. The synchronizers are cleared only by resets already synchronized into their own clock."

# Net port: FIFO words read in the other clock
[[crossing]]
scheme = "qualified"
from = [
  "u_net_port.pdu_fifo.g_sideband[*].entry_sideband",
  "u_net_port.r2t_fifo.g_entry[*].value",
  "u_net_port.credit_fifo.g_entry[*].value",
]
reason = "The reader uses a word only from an entry that its synchronized write pointer (write_pointer_sync) shows as written. The writer changes only the entry at its own write pointer, which the reader cannot use yet, and stops while its synchronized read pointer (head_pointer_sync or read_pointer_sync) shows the FIFO full. The PDU FIFO's sideband and the credit FIFO's reader use only samples taken at least one read cycle after the edge where the synchronized pointer first shows the entry, at least two read cycles after it was written. The R2T FIFO's output registers sample the head entry and the one after it in every core cycle, and its synchronized write pointer passes one more core flop before it shows an entry, so the core side also uses only samples taken at least one core cycle after the synchronizer first shows the entry, at least two core cycles after it was written."

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "The register port's request and acknowledge are levels, each taken by a two-flop synchronizer of the other clock, and each changes only after the other side's synchronized level has answered it."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_write_data", "u_reg_port.read_data_hold"]
reason = "The access fields are loaded in reg_clk with the request and held until the acknowledge has fallen again, and the core takes them only when the synchronized request (request_level_sync) starts the access. The read data is loaded in core_clk with the acknowledge and held until the next access, and reg_rdata takes it only when the synchronized acknowledge (acknowledge_level_sync) completes the access."
