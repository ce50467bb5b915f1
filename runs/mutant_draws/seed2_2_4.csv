number,draw,verdict,run,change
0,all,caught,"test=latency,new_before_resend","rtl/arq_carrier.sv:140: u_carrier.divide_count[2] stuck at 1 in 'end else if (divide_count[c] != 0) begin', in the logic of u_carrier.divide_count (Yosys's $mux, pin A, bit 2 of 4)"
1,all,caught,"test=roundtrip,overwrite","rtl/arq_ackmerge.sv:581: u_ackmerge.count_acked[5] stuck at 0 (Yosys's $aldff, pin Q, bit 5 of 8)"
2,all,caught,test=workload,"rtl/arq_egress.sv:190: bit 7 of 'queue[queue_head]' inverted, in the logic of g_lane[3].u_egress.load_entry (Yosys's $bmux, pin Y, bit 7 of 23)"
3,all,caught,"test=wrap,bank_round_robin","rtl/arq_bank.sv:88: g_bank[2].u_bank.last_lane[0] stuck at 1 in 'last_lane <= grant_lane;', in the logic of g_bank[2].u_bank.last_lane (Yosys's $mux, pin A, bit 0 of 2)"
4,all,caught,"test=wrap,bank_round_robin",rtl/arq_pick.sv:37: u_ackmerge.u_lost_pick.node_index[1352] inverted
5,all,survived,,rtl/arq_desc.sv:181: u_desc.tag_port is never reset
6,all,caught,test=workload,"rtl/arq_ring.sv:82: u_ring.stage_pos[2] stuck at 0 (Yosys's $aldff, pin Q, bit 2 of 3)"
7,all,caught,test=workload,rtl/arq_clock_gate.sv:8: u_ring.g_pair[2].u_gate.enable inverted at pin GATE of u_ring.g_pair[2].u_gate.u_gate
8,all,caught,test=workload,"rtl/arq_cfg_core.sv:186: bit 28 of the value after 'value <= value + 32'(step_q[n]);' stuck at 1, in the logic of u_cfg.g_counter[6].value (Yosys's $mux, pin Y, bit 28 of 32)"
9,all,caught,"test=core_reset,reset_order",rtl/arq_sync.sv:12: u_ring.u_stat_req_sync.meta inverted
10,all,caught,test=workload,"rtl/arq_xbar.sv:28: u_xbar.g_lane[2].hit[3] inverted in '{64{hit[b]}} & bank_rdata[b]', in the logic of u_xbar.g_lane[2].data (Yosys's $and, pin A, bit 41 of 64)"
11,all,caught,test=workload,"rtl/arq_ingress.sv:180: u_ingress.load_word[1] stuck at 0 in 'load_word[p] | load_crc[p]', in the logic of u_ingress.load_bus"
12,all,caught,test=workload,rtl/arq_crc32.sv:30: u_ingress.u_crc.crc_out[14] inverted
13,all,caught,test=workload,rtl/arq_reset_sync.sv:11: u_core_reset.sync stuck at 0
14,all,caught,test=workload,"rtl/arq_sram_256x32.sv:14: u_desc.u_ram.enable stuck at 0 in 'enable & ~write', in the logic of u_desc.u_ram.rdata"
15,all,caught,test=workload,"rtl/arq_sram_512x64.sv:14: '~write' stuck at 0 in 'enable & ~write', in the logic of g_bank[3].u_bank.u_sram.rdata"
16,all,caught,test=loss,"rtl/eunice_arq.sv:370: bit 2 of '~done_aborted' stuck at 1 in 'done & ~done_aborted', in the logic of u_cfg.count_sent (Yosys's $and, pin B, bit 2 of 4)"
17,all,caught,"test=stall,queue_edge,rate_bits","rtl/arq_carrier.sv:204: u_carrier.rate[28] stuck at 0 in 'rate[3] != 0', in the logic of u_carrier.any_rate (Yosys's $reduce_bool, pin A, bit 4 of 8)"
18,all,caught,test=workload,"rtl/arq_ackmerge.sv:248: bit 31 of 'ack_bitmap_q[c] & low_mask' stuck at 1 in 'ack_bitmap_q[c] & low_mask & high_mask', in the logic of u_ackmerge.g_place[3].field_q (Yosys's $and, pin A, bit 31 of 32)"
19,all,caught,test=workload,"rtl/arq_ackmerge.sv:538: bit 3 of 'attempt[s] & {ATTEMPT_BITS{event_select[s]}}' stuck at 1, in the logic of u_ackmerge.event_attempt (Yosys's $and, pin Y, bit 3 of 4)"
20,all,caught,test=workload,"rtl/arq_egress.sv:162: g_lane[1].u_egress.queue_pop inverted in 'queue_count + 4'(queue_store) - 4'(queue_pop)', in the logic of g_lane[1].u_egress.queue_count"
21,all,caught,"test=wrap,bank_round_robin","rtl/arq_ackmerge.sv:459: 'alloc_set[s] || mark_set[s]' stuck at 0, in the logic of u_ackmerge.g_slot[85].u_gate.enable"
22,all,survived,,"rtl/arq_ackmerge.sv:480: the value after 'end else if (mark_set[s]) begin' inverted, in the logic of u_ackmerge.g_slot[30].slot_waiting"
23,all,survived,,rtl/arq_carrier.sv:413: u_carrier.decide_same is never reset
24,all,set aside,,rtl/arq_carrier.sv:150: u_carrier.g_divider[0].u_gate.enable stuck at 1
25,all,caught,test=workload,"rtl/arq_bank.sv:73: g_bank[0].u_bank.read_hit[3] inverted in 'read_hit[2'(last_lane + 2'(step))]', in the logic of g_bank[0].u_bank.grant_any (Yosys's $bmux, pin A, bit 3 of 4)"
26,all,caught,test=workload,"rtl/arq_ackmerge.sv:361: u_ackmerge.next_seq[0] stuck at 1 in 'next_seq + 1'b1', in the logic of u_ackmerge.next_seq (Yosys's $add, pin A, bit 0 of 12)"
27,all,caught,test=workload,"rtl/arq_egress.sv:150: g_lane[2].u_egress.queue_count[0] inverted (Yosys's $aldff, pin Q, bit 0 of 4)"
28,all,caught,"test=wrap,bank_round_robin","rtl/arq_carrier.sv:130: 'sts_rate_q[c] != rate[c]' inverted, in the logic of u_carrier.g_divider[0].start"
29,all,caught,test=workload,"rtl/arq_egress.sv:355: g_lane[0].u_egress.egr_tvalid stuck at 1 in 'egr_tvalid & !egr_tready', in the logic of g_lane[0].u_egress.stalled"
30,all,caught,test=workload,"rtl/arq_egress.sv:169: g_lane[0].u_egress.queue_tail[0] stuck at 0 in 'queue_tail == 3'(i)', in the logic of g_lane[0].u_egress.g_queue[4].u_entry_gate.enable (Yosys's $eq, pin A, bit 0 of 3)"
90,control,caught,test=workload,"rtl/arq_pick.sv:36: u_ackmerge.u_pending_pick.valid[312] inverted in 'valid[2*n] || valid[2*n + 1]', in the logic of u_ackmerge.u_pending_pick.valid"
91,control,survived,,rtl/arq_carrier.sv:253: u_carrier.decay_count is never reset
92,control,caught,test=workload,"rtl/arq_desc.sv:103: u_desc.record_step stuck at 1 as the condition of 'record_phase <= !record_phase;', in the logic of u_desc.record_phase"
93,control,caught,test=workload,"rtl/arq_egress.sv:189: '!queue_empty' inverted in 'push | !queue_empty', in the logic of g_lane[0].u_egress.engine_load"
94,control,caught,test=workload,"rtl/arq_egress.sv:338: '!want_abort' inverted in 'room & committed & !cancel & !want_abort', in the logic of g_lane[3].u_egress.load_data"
95,control,caught,"test=giveup,send_time,deep_retry","rtl/arq_carrier.sv:251: 'decay_count >= cfg_decay_interval - 16'd1' inverted, in the logic of u_carrier.decay_tick"
96,control,caught,test=workload,"rtl/arq_egress.sv:147: '!queue_empty' stuck at 1, in the logic of g_lane[2].u_egress.queue_pop"
97,control,caught,test=workload,"rtl/arq_bank.sv:75: bit 1 of a constant inverted in 'last_lane + 2'(step)', in the logic of g_bank[5].u_bank.grant_lane (Yosys's $add, pin B, bit 1 of 2)"
98,control,caught,test=loss,rtl/arq_carrier.sv:413: u_carrier.decide_give_up stuck at 0
99,control,caught,test=workload,"rtl/arq_egress.sv:244: '!reads_done_after' stuck at 0 in 'engine_valid && !engine_release && !cancel_after && !reads_done_after', in the logic of g_lane[1].u_egress.read_valid_next"
100,control,caught,test=workload,"rtl/arq_carrier.sv:439: u_carrier.decide_held stuck at 1 in 'decide_held && decide_ok', in the logic of u_ackmerge.mark_ready"
101,control,caught,"test=latency,new_before_resend","rtl/arq_ring.sv:200: 'frame_addr == 8'(4 + 4 * r)' stuck at 1, in the logic of u_ring.config_write"
102,control,caught,test=workload,"rtl/arq_egress.sv:394: 'stalled & (spare_valid | emit)' stuck at 1, in the logic of g_lane[3].u_egress.spare_valid"
103,control,survived,,"rtl/arq_desc.sv:191: u_desc.alloc_write stuck at 0 in 'alloc_write || record_step', in the logic of u_desc.ram_enable"
104,control,caught,test=workload,"rtl/arq_ring.sv:138: u_ring.frame_write stuck at 0 in '3'd0: begin', in the logic of u_ring.frame_write"
105,control,caught,test=workload,rtl/arq_egress.sv:356: g_lane[3].u_egress.out_load inverted
106,control,caught,test=workload,"rtl/arq_carrier.sv:318: u_ackmerge.pend_take inverted as the condition of 'end else if (pend_take) begin', in the logic of u_carrier.staged_attempt"
107,control,caught,"test=wrap,bank_round_robin","rtl/arq_ackmerge.sv:480: u_ackmerge.mark_set[68] inverted as the condition of 'end else if (mark_set[s]) begin', in the logic of u_ackmerge.g_slot[68].slot_attempt"
108,control,caught,test=workload,"rtl/arq_ring.sv:146: the case match for '3'd2: write_low[7:0] <= stage_data;' stuck at 0 as the condition of '3'd2: write_low[7:0] <= stage_data;', in the logic of u_ring.write_low"
109,control,caught,test=workload,"rtl/arq_desc.sv:246: u_desc.data_port stuck at 0 as the condition of 'result <= ram_rdata;', in the logic of u_desc.result"
