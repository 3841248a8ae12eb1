# Tsavorite-RGE sign-off settings of every layout: modes, macros, scan and crossings

[[mode]]
name = "func"
sdc = ["constraints/tsavorite_rge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsavorite_rge_shift.sdc"]

# History memories, with run-time LEF copies that carry input antenna areas
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The SRAMs' Liberty limits the slew on the address and write-mask pins to
# 0.04 ns, which no kit cell can drive at any corner. Those pins are held to
# the SDC's 1.0 ns instead, as every other pin.
[[timing.macro_pin]]
name = ["u_chan*u_sram/addr0*", "u_chan*u_sram/addr1*", "u_chan*u_sram/wmask0*"]
reason = "The OpenRAM view gives addr0, addr1 and wmask0 a 0.04 ns max_transition, below the output slew of every sky130_fd_sc_hd cell at its smallest load. Its setup and hold tables also end at 0.04 ns, so the timer extrapolates them at the real slews; the macros' arcs carry a 10% derate for their typical-only view, and the SRAM paths keep several ns of setup slack."

# Scan stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The eight scan chains are stitched by location after global placement, so the synthesized netlist has plain flip-flops and scan_out tied low. With scan_en at 0 every scan flip-flop takes its functional input."

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Scan stitching places a sky130_fd_sc_hd__dlxtn lockup latch where a chain passes from one clock tree to another. It holds the shift data for half a scan_clk cycle so that skew between the trees cannot cause a hold race, and it feeds only the next scan input."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "The block reset is asserted asynchronously and released through a two-flop reset synchronizer in each domain, including the clock monitors' own synchronizers in clk_pkt and clk_ts."

[[crossing]]
scheme = "reset"
from = ["u_regs.g_reset[0].u_reset_cmd.reset_out"]
reason = "The commanded core reset pulse is a clk_ring register that asserts the core reset synchronizer asynchronously. Its release is synchronized to clk_core there."

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_pkt_seq.hold", "u_clock_reset.u_pkt_seq.frame_hold", "u_clock_reset.u_ts_seq.hold"]
reason = "The restart sequencer's hold registers in clk_core assert the pkt, pkt frame and ts resets asynchronously only when the domain takes no transfer: after a loss decision, with its clock stopped, or while its ports are closed, after a commanded pkt or ts reset has quiesced it or during a release that the core has not yet answered. A core reset sets no hold. The domain then resets itself from its own clock through the go synchronizer, at the edge at which it closes its ports, so the reset finds the port flops at 0; a hold follows only on a loss decision. Each release is synchronized to the domain's own clock."

# Restart sequencer go levels
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_pkt_seq.go", "u_clock_reset.u_ts_seq.go"]
reason = "Go levels of the restart sequencers, registers in clk_core, each through a two-flop synchronizer in the watched clock that only rst_n resets (through the clock monitor's reset synchronizer). At the edge after go falls, the watched domain closes its ports and a register in its own clock asserts its reset synchronizer."

# Clock monitors
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_pkt_monitor.toggle", "u_clock_reset.u_ts_monitor.toggle"]
reason = "Divide-by-two toggles of clk_pkt and clk_ts, each sampled in clk_core by a two-flop synchronizer for the clock monitors."

# Restart sequencer, packet domain
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_pkt_seq.quiesce_c", "u_clock_reset.u_pkt_seq.core_ready_c", "u_pkt_egress.quiesced_p", "u_pkt_egress.pkt_alive_p"]
reason = "Handshake levels of the pkt restart: quiesce request and core ready from clk_core, quiesced and out-of-reset reports from clk_pkt. Each is a register held until the other side has answered, crossed through a two-flop synchronizer."

# Restart sequencer, time domain
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_ts_seq.quiesce_c", "u_epoch_time.quiesced_t", "u_clock_reset.ts_alive_t"]
reason = "Handshake levels of the ts restart: quiesce request from clk_core, quiesced and out-of-reset reports from clk_ts. Each is a register held until the other side has answered, crossed through a two-flop synchronizer."

# Commanded resets and status
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.g_reset[1].u_reset_cmd.reset_out", "u_regs.g_reset[2].u_reset_cmd.reset_out"]
reason = "Commanded pkt and ts reset requests, clk_ring levels held for the programmed length, synchronized into clk_core for the restart sequencer."

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_pkt_seq.busy_c", "u_clock_reset.u_ts_seq.busy_c", "u_clock_reset.u_core_rst.u_release", "u_clock_reset.u_pkt_seq.held_c", "u_clock_reset.u_ts_seq.held_c", "u_clock_reset.u_pkt_monitor.running_c", "u_clock_reset.u_ts_monitor.running_c", "u_clock_reset.engine_clock_en_c"]
reason = "Status levels from clk_core to clk_ring, each through a two-flop synchronizer: the pkt and ts BUSY bits, the core-in-reset flag taken from the core reset synchronizer's output, and the running, held and engine clock bits of LINK_STATUS."

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.hist_clock_en_c", "u_clock_reset.store_clock_en_p"]
reason = "The history and storage gate enables, registers in clk_core and clk_pkt, shown as LINK_STATUS[6] and [7]: status levels to clk_ring through the same two-flop synchronizer as the other LINK_STATUS bits (u_regs.u_sync_link). The ring side only reads them."

# Ingress FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.fifo_commit_gray_p", "u_ingress_fifo.commit_count[3]", "u_ingress_fifo.fifo_rptr_gray_c"]
reason = "Gray count of committed packets into clk_core and Gray read pointer back into clk_pkt, each bit through a two-flop synchronizer. The top bit of the commit count is its own Gray bit, which synthesis shares with the binary count."

# Record pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_record_build.rec_count_gray_c", "u_pkt_egress.rec_ack_gray_p"]
reason = "Gray count of complete records into clk_pkt and Gray count of acknowledged records back into clk_core, each bit through a two-flop synchronizer."

# Epoch time handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_record_build.ts_req_c", "u_epoch_time.ts_ack_t"]
reason = "Toggle request from the record builder to the time domain and toggle answer back, each through a two-flop synchronizer."

# Core-side register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_req_r", "u_core_regs.core_ack_c"]
reason = "Four-phase request from the ring side and acknowledge from the core side, each a level through a two-flop synchronizer."

# Drop counters
[[crossing]]
scheme = "synchroniser"
from = ["u_pkt_ingress.drop_malformed_gray", "u_pkt_ingress.drop_unknown_gray", "u_pkt_ingress.drop_disabled_gray"]
reason = "Saturating drop counters of the packet domain, registered as Gray codes and synchronized bit by bit into clk_ring, where they are converted back to binary for reading."

# Channel enables
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.chan_enable_r"]
reason = "CH_ENABLE bits, one per channel and independent of each other, synchronized into clk_core (u_clock_reset.u_enable_sync) for the root gate enables and the dispatcher, and into clk_pkt for the ingress."

# Ingress FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.storage"]
reason = "FIFO words of committed packets. The core reads a word only inside the committed count from the commit synchronizer, and the packet side does not write it again until the synchronized read pointer has passed it."

# Record store and acknowledge count
[[crossing]]
scheme = "qualified"
from = ["u_record_build.rec_store_c", "u_record_build.g_slot[*].st_invalid", "u_record_build.g_slot[*].st_no_pair"]
reason = "Words of the record store (four slots at three channels, eight at four and five). A slot is published by the Gray record count only when complete and is not written again until its record is acknowledged, and the egress reads it only while the synchronized count is ahead of its acknowledge count."

[[crossing]]
scheme = "qualified"
from = ["u_record_build.rec_ack_bin_c"]
reason = "The core's acknowledge count, which does not change while the core holds the packet crossings frozen. The egress loads it in the first clk_pkt cycle after its reset, which the restart sequencer releases only during the freeze."

# Epoch time data
[[crossing]]
scheme = "qualified"
from = ["u_record_build.ts_req_time24"]
reason = "Receive time of the requested epoch, held from the request toggle until the answer. The time domain takes it only at the latch edge that follows the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_epoch_time.ts_rx_time", "u_epoch_time.ts_delay", "u_epoch_time.ts_age", "u_epoch_time.ts_no_pair"]
reason = "Answer of the time domain, held from the answer toggle until the next request. The record builder writes it into the store only in the cycle in which the synchronized answer toggle changes."

# Core-side register data
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.reg_be", "u_regs.core_we"]
reason = "Address, data, byte enables and direction of a core-side access, held by the ring node until its response has been sent. The core takes them only under the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.core_rdata", "u_core_regs.core_unmapped_c"]
reason = "Read data and unmapped flag of a core-side access, held with the acknowledge until the request falls. The ring side takes them only under the synchronized acknowledge."

# Stream map into the packet domain
[[crossing]]
scheme = "qualified"
from = ["u_regs.stream_id"]
to = ["u_pkt_ingress.stream_hit"]
reason = "A channel's STREAM_ID enters its stream_hit bit only through that channel's synchronized CH_ENABLE bit, which is 0 whenever STREAM_ID may be written (the interface document Tsavorite-RGE interface, section Register map, allows writes only while the channel is disabled)."

[[crossing]]
scheme = "other"
from = ["u_regs.stream_id"]
to = ["u_pkt_ingress.stream_match"]
reason = "Every header is compared with every channel's STREAM_ID, enabled or not, to choose between DROP_UNKNOWN and DROP_DISABLED, with no handshake. The interface document (Tsavorite-RGE interface, section Register map) states that a packet whose header arrives within two clk_pkt cycles of a STREAM_ID write may be counted in either counter. The compare is registered and used two or more cycles later, so a metastable stream_match bit settles before the count, and only a counter choice is affected."

# Channel configuration
[[crossing]]
scheme = "static"
from = ["u_regs.car_rate", "u_regs.code_rate", "u_regs.tone_rate", "u_regs.code_cfg"]
reason = "The interface document (Tsavorite-RGE interface, section Register map) allows writes to a channel's CAR_RATE, CODE_RATE, TONE_RATE and CODE_CFG only while the channel is disabled and has drained the samples it took before its disable. The channel and its tracking-loop entries take them only on its start, samples and dumps, none of which occur once it has drained, and its root clock gate closes 31 core cycles after the drain."

# Shared configuration
[[crossing]]
scheme = "static"
from = ["u_regs.sample_period", "u_regs.loop_cfg", "u_regs.dump_shift"]
reason = "The interface document (Tsavorite-RGE interface, section Register map) allows writes to SAMPLE_PERIOD, LOOP_CFG and DUMP_CFG only while every channel is disabled and drained. The dispatcher, the tracking loop and the channels use them only for samples and dumps, and none occur while every channel is disabled and drained."
