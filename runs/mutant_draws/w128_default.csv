number,draw,verdict,run,change
0,all,caught,"test=wrap,bank_round_robin","rtl/arq_egress.sv:162: bit 3 of 'queue_count + 4'(queue_store)' inverted in 'queue_count + 4'(queue_store) - 4'(queue_pop)', in the logic of g_lane[2].u_egress.queue_count (Yosys's $sub, pin A, bit 3 of 4)"
1,all,caught,test=workload,"rtl/arq_ackmerge.sv:505: g_lane[1].u_egress.owner_attempt[0] stuck at 1 (Yosys's $bmux, pin Y, bit 0 of 4)"
2,all,caught,test=workload,"rtl/arq_desc.sv:152: u_desc.scan_read stuck at 1 as the condition of 'if (scan_read) begin', in the logic of u_desc.scan_phase"
3,all,survived,,"rtl/arq_carrier.sv:296: u_carrier.timeout_cycles[38] stuck at 1 in 'timeout_cycles != timeout_next', in the logic of u_carrier.timeout_cycles (Yosys's $ne, pin A, bit 38 of 64)"
4,all,caught,"test=ring,report_meets_timeout,link_bits,base_wrap_1","rtl/arq_ring.sv:319: '!file_ack_sync' stuck at 1 in '!file_req & !file_ack_sync', in the logic of u_ring.file_start"
5,all,set aside,,"rtl/arq_sram_512x64.sv:14: '~write' stuck at 1 in 'enable & ~write', in the logic of g_bank[7].u_bank.u_sram.rdata"
6,all,caught,test=workload,rtl/arq_xbar.sv:43: u_xbar.g_lane[0].u_data_gate.enable stuck at 0
7,all,caught,"test=wrap,bank_round_robin",rtl/arq_pick.sv:37: u_ackmerge.u_lost_pick.node_index[1312] stuck at 0
8,all,caught,test=workload,"rtl/arq_bank.sv:73: bit 0 of 'last_lane + 2'(step)' stuck at 0 in 'if (!grant_any && read_hit[2'(last_lane + 2'(step))]) begin', in the logic of g_bank[2].u_bank.grant_lane (Yosys's $mux, pin B, bit 0 of 2)"
9,all,caught,test=loss,rtl/arq_clock_gate.sv:8: g_lane[0].u_egress.g_queue[0].u_entry_gate.test_enable inverted at pin SCE of u_ackmerge.g_slot[99].u_gate.u_gate
10,all,caught,test=workload,"rtl/arq_ingress.sv:105: u_ingress.block_bank[1] stuck at 1 (Yosys's $aldff, pin Q, bit 1 of 3)"
11,all,caught,"test=core_reset,reset_order",rtl/arq_cfg_core.sv:201: u_cfg.stat_index is never reset
12,all,caught,test=workload,"designs/eunice_arq_w128/eunice_arq.sv:370: g_lane[1].u_egress.done inverted in 'done & ~done_aborted', in the logic of u_cfg.count_sent (Yosys's $and, pin A, bit 1 of 4)"
13,all,caught,"test=joint_reset,config_transfer,held_clock_lanes,base_wrap_3,base_wrap_5",rtl/arq_sync.sv:12: u_cfg.u_sync.q is never reset
14,all,caught,test=workload,rtl/arq_reset_sync.sv:11: u_core_reset.meta inverted
15,all,survived,,rtl/arq_sram_256x32.sv:10: u_desc.ram_wdata[27] stuck at 0 at pin A_DIN of u_desc.u_ram.u_macro
16,all,caught,test=workload,rtl/arq_crc32.sv:30: u_ingress.u_crc.crc_out[13] stuck at 1
17,all,caught,"test=wrap,bank_round_robin","rtl/arq_carrier.sv:203: u_carrier.lane_ready[3] inverted (Yosys's $not, pin Y, bit 3 of 4)"
18,all,caught,test=workload,"rtl/arq_ackmerge.sv:326: u_ackmerge.ack_mask[33] stuck at 0 in 'ack_mask | giveup_clear', in the logic of u_ackmerge.clear (Yosys's $or, pin A, bit 33 of 128)"
19,all,caught,test=workload,"rtl/arq_egress.sv:262: the value after 'if (engine_load) begin' stuck at 0, in the logic of g_lane[1].u_egress.reads_started"
20,all,caught,"test=latency,new_before_resend","rtl/arq_carrier.sv:204: u_carrier.rate[13] stuck at 1 in 'rate[1] != 0', in the logic of u_carrier.any_rate (Yosys's $reduce_bool, pin A, bit 5 of 8)"
21,all,caught,test=workload,"rtl/arq_ackmerge.sv:248: bit 0 of 'ack_bitmap_q[c] & low_mask' inverted in 'ack_bitmap_q[c] & low_mask & high_mask', in the logic of u_ackmerge.g_place[2].field_q (Yosys's $and, pin A, bit 0 of 32)"
22,all,survived,,"rtl/arq_desc.sv:140: u_desc.scan_inflight[1] inverted in 'event_count + scan_inflight', in the logic of u_desc.scan_credit (Yosys's $add, pin B, bit 1 of 3)"
23,all,caught,"test=stall,queue_edge,rate_bits","rtl/arq_egress.sv:433: g_lane[2].u_egress.load_data stuck at 0 as the condition of 'if (load_data) begin', in the logic of g_lane[2].u_egress.last_loaded"
24,all,equivalent,,"rtl/arq_ackmerge.sv:212: u_ackmerge.g_place[3].behind[7] stuck at 0 in '{2'b0, next_slot} - {1'b0, behind[7:0]}', in the logic of u_ackmerge.g_place[3].rotate_sum (Yosys's $sub, pin B, bit 7 of 8)"
25,all,caught,"test=joint_reset,config_transfer,held_clock_lanes,base_wrap_3,base_wrap_5",rtl/arq_egress.sv:251: g_lane[3].u_egress.read_valid is never reset
26,all,caught,test=loss,"rtl/arq_ackmerge.sv:125: u_ackmerge.g_ack_register[1].bitmap_q[29] stuck at 0 (Yosys's $aldff, pin Q, bit 29 of 32)"
27,all,caught,test=workload,"rtl/arq_egress.sv:238: g_lane[0].u_egress.inflight_after[0] inverted in 'inflight_after + skid_count_after', in the logic of g_lane[0].u_egress.credit_ok (Yosys's $add, pin A, bit 0 of 3)"
28,all,caught,test=loss,"rtl/arq_ackmerge.sv:539: bit 0 of 'carrier[s] & {2{event_select[s]}}' stuck at 1 in 'event_carrier | (carrier[s] & {2{event_select[s]}})', in the logic of u_ackmerge.event_carrier (Yosys's $or, pin B, bit 0 of 2)"
29,all,survived,,rtl/arq_desc.sv:268: u_desc.check_elapsed is never reset
30,all,caught,test=workload,"rtl/arq_ackmerge.sv:356: u_ackmerge.next_slot[3] inverted in 'next_slot + 1'b1', in the logic of u_ackmerge.next_slot (Yosys's $add, pin A, bit 3 of 7)"
31,all,caught,test=workload,rtl/arq_clock_gate.sv:8: g_lane[0].u_egress.g_queue[0].u_entry_gate.clk_in stuck at 1 at pin CLK of u_ackmerge.g_slot[68].u_gate.u_gate
90,control,caught,"test=wrap,bank_round_robin",rtl/arq_pick.sv:36: u_ackmerge.u_lost_pick.valid[66] stuck at 0
91,control,caught,test=workload,"rtl/arq_egress.sv:354: g_lane[2].u_egress.egr_tready stuck at 1 in 'egr_tvalid & egr_tready', in the logic of g_lane[2].u_egress.transfer"
92,control,caught,"test=joint_reset,config_transfer,held_clock_lanes,base_wrap_3,base_wrap_5","rtl/arq_cfg_core.sv:94: u_cfg.file_capture stuck at 1 as the condition of 'end else if (file_capture) begin', in the logic of u_cfg.cfg_timeout_base"
93,control,caught,test=workload,"rtl/arq_egress.sv:169: g_lane[0].u_egress.queue_store stuck at 0 in 'queue_store && (queue_tail == 3'(i))', in the logic of g_lane[0].u_egress.g_queue[7].u_entry_gate.enable"
94,control,caught,test=workload,"rtl/arq_bank.sv:135: g_bank[3].u_bank.access_q inverted in 'access_q & ~write_q', in the logic of g_bank[3].u_bank.sample_q"
95,control,caught,"test=wrap,bank_round_robin","rtl/arq_egress.sv:421: the value after 'end else if (engine_release) begin' inverted, in the logic of g_lane[2].u_egress.last_loaded"
96,control,caught,test=workload,"rtl/arq_ackmerge.sv:356: u_ackmerge.next_slot[0] stuck at 0 in 'next_slot + 1'b1', in the logic of u_ackmerge.next_slot (Yosys's $add, pin A, bit 0 of 7)"
97,control,survived,,"rtl/arq_carrier.sv:137: u_carrier.g_divider[1].start stuck at 0 as the condition of 'end else if (start) begin', in the logic of u_carrier.block_time"
98,control,caught,test=workload,"rtl/arq_carrier.sv:430: 'event_attempt >= retry_limit' stuck at 1, in the logic of u_carrier.decide_give_up"
99,control,equivalent,,"rtl/arq_egress.sv:453: 'transfer & egr_tlast' stuck at 1 as the condition of 'if (transfer & egr_tlast) begin', in the logic of g_lane[1].u_egress.done_aborted"
100,control,caught,test=workload,rtl/arq_ingress.sv:143: u_ingress.fold_last stuck at 1
101,control,caught,"test=wrap,bank_round_robin","rtl/arq_bank.sv:73: bit 0 of 'last_lane + 2'(step)' inverted as the condition of 'read_hit[2'(last_lane + 2'(step))]', in the logic of g_bank[3].u_bank.grant_any (Yosys's $bmux, pin S, bit 0 of 2)"
102,control,caught,"test=ring,report_meets_timeout,link_bits,base_wrap_1",rtl/arq_carrier.sv:446: u_carrier.mark_prev stuck at 0
103,control,equivalent,,"rtl/arq_ingress.sv:243: u_ingress.accept stuck at 1 in 'accept & first_word', in the logic of u_ingress.block_pair"
104,control,equivalent,,"rtl/arq_ackmerge.sv:313: 'place_any || loss_any' stuck at 1 as the condition of 'loss_mask <= loss_spread & ~guard;', in the logic of u_ackmerge.loss_mask"
105,control,caught,test=workload,rtl/arq_cfg_core.sv:73: u_cfg.file_ack inverted
106,control,survived,,rtl/arq_pick.sv:36: u_ackmerge.u_pending_pick.valid[91] stuck at 0
107,control,caught,test=workload,"rtl/arq_bank.sv:55: 'wbus_bank[p] == 3'(BANK_INDEX)' stuck at 1, in the logic of g_bank[0].u_bank.write_hit"
108,control,caught,"test=ring_reset,timeout_bits,base_wrap_2","rtl/arq_ackmerge.sv:552: 'busy[scan_slot]' stuck at 1, in the logic of u_ackmerge.scan_live"
109,control,caught,"test=latency,new_before_resend","rtl/arq_carrier.sv:143: 'divide_count[c] == 4'd1' stuck at 0 as the condition of 'block_time[c] <= {quotient_q, fits};', in the logic of u_carrier.block_time"
110,control,caught,test=workload,"rtl/arq_egress.sv:340: 'load_data & (data_count == 5'd30)' inverted, in the logic of g_lane[1].u_egress.emit_last"
111,control,caught,test=loss,"rtl/arq_ackmerge.sv:459: 'alloc_set[s] || mark_set[s]' stuck at 1, in the logic of u_ackmerge.g_slot[20].u_gate.enable"
112,control,equivalent,,"rtl/arq_carrier.sv:296: 'timeout_cycles != timeout_next' stuck at 1, in the logic of u_carrier.timeout_cycles"
113,control,caught,"test=ring,report_meets_timeout,link_bits,base_wrap_1","rtl/arq_ring.sv:137: u_ring.frame_execute stuck at 1 in 'case (stage_pos)', in the logic of u_ring.frame_execute"
