number,draw,verdict,run,change
0,all,caught,test=loss,rtl/arq_clock_gate.sv:8: g_lane[0].u_egress.g_queue[0].u_entry_gate.test_enable stuck at 1 at pin SCE of u_ackmerge.g_slot[69].u_gate.u_gate
1,all,caught,"test=giveup,send_time,deep_retry","rtl/arq_ackmerge.sv:538: u_ackmerge.event_select[33] stuck at 1 in 'attempt[s] & {ATTEMPT_BITS{event_select[s]}}', in the logic of u_ackmerge.event_attempt (Yosys's $and, pin B, bit 3 of 4)"
2,all,caught,"test=wrap,bank_round_robin","rtl/arq_egress.sv:441: g_lane[0].u_egress.done_slot[1] stuck at 1 (Yosys's $aldff, pin Q, bit 1 of 7)"
3,all,caught,"test=wrap,bank_round_robin","rtl/arq_bank.sv:87: '!write' inverted in '!write && grant_any', in the logic of g_bank[0].u_bank.last_lane"
4,all,caught,"test=wrap,bank_round_robin",rtl/arq_pick.sv:36: u_ackmerge.u_lost_pick.valid[162] stuck at 0
5,all,caught,test=workload,"rtl/arq_desc.sv:145: '!alloc_pending' stuck at 1, in the logic of u_desc.scan_read"
6,all,caught,test=workload,"rtl/arq_cfg_core.sv:71: '!file_ack' stuck at 0, in the logic of u_cfg.file_capture"
7,all,caught,test=workload,"rtl/arq_ring.sv:147: the case match for '3'd3: write_low[15:8] <= stage_data;' stuck at 0 as the condition of '3'd3: write_low[15:8] <= stage_data;', in the logic of u_ring.write_low"
8,all,caught,test=workload,"rtl/arq_ingress.sv:151: the value after 'if (accept) begin' inverted, in the logic of u_ingress.fold_last"
9,all,caught,"test=latency,new_before_resend","rtl/arq_carrier.sv:182: bit 5 of the value after 'backlog[c] <= drained;' stuck at 0, in the logic of u_carrier.backlog (Yosys's $mux, pin Y, bit 5 of 20)"
10,all,caught,test=workload,"rtl/arq_xbar.sv:28: u_xbar.g_lane[3].hit[5] stuck at 0 in '{64{hit[b]}} & bank_rdata[b]', in the logic of u_xbar.g_lane[3].data (Yosys's $and, pin A, bit 9 of 64)"
11,all,caught,test=workload,"rtl/arq_sync.sv:12: u_cfg.u_sync.q[2] inverted (Yosys's $aldff, pin Q, bit 2 of 3)"
12,all,caught,test=workload,"rtl/eunice_arq.sv:370: g_lane[3].u_egress.done_aborted stuck at 1 in '~done_aborted', in the logic of u_cfg.count_sent (Yosys's $not, pin A, bit 3 of 4)"
13,all,caught,test=workload,"rtl/arq_reset_sync.sv:22: u_ring_reset.sync stuck at 0 in 'test_mode ? rst_in_n : sync', in the logic of u_ring_reset.rst_out_n"
14,all,caught,test=workload,rtl/arq_crc32.sv:30: u_ingress.u_crc.crc_out[11] stuck at 0
15,all,caught,test=workload,rtl/arq_sram_512x64.sv:10: g_bank[4].u_bank.wdata_q[0] inverted at pin A_DIN of g_bank[4].u_bank.u_sram.u_macro
16,all,caught,test=workload,rtl/arq_sram_256x32.sv:10: u_desc.ram_wdata[15] inverted at pin A_DIN of u_desc.u_ram.u_macro
17,all,caught,test=workload,"rtl/arq_egress.sv:236: 'read_word == 5'd31' inverted in 'granted & (read_word == 5'd31)', in the logic of g_lane[0].u_egress.reads_done_after"
18,all,caught,test=workload,"rtl/arq_egress.sv:337: g_lane[2].u_egress.header_pipe[2] inverted in 'room & header_pipe[2]', in the logic of g_lane[2].u_egress.load_header"
19,all,caught,test=workload,rtl/arq_pick.sv:36: u_ackmerge.u_lost_pick.valid[138] stuck at 1
20,all,caught,"test=wrap,bank_round_robin",rtl/arq_ackmerge.sv:222: u_ackmerge.place_valid[0] stuck at 1
21,all,caught,test=workload,"rtl/arq_ackmerge.sv:190: u_ackmerge.g_place[0].behind[6] inverted in '{1'b0, behind[7:0]} - {1'b0, count}', in the logic of u_ackmerge.g_place[0].first (Yosys's $sub, pin A, bit 6 of 8)"
22,all,caught,test=workload,"rtl/arq_egress.sv:199: bit 1 of the value after 'end else if (engine_load) begin' stuck at 0, in the logic of g_lane[3].u_egress.engine_bank (Yosys's $mux, pin Y, bit 1 of 3)"
23,all,caught,test=workload,rtl/arq_egress.sv:382: g_lane[0].u_egress.spare_last stuck at 1
24,all,caught,test=workload,"rtl/arq_bank.sv:93: g_bank[3].u_bank.addr_q[2] stuck at 0 (Yosys's $aldff, pin Q, bit 2 of 9)"
25,all,caught,test=workload,"rtl/arq_desc.sv:103: u_desc.record_phase stuck at 1 in '!record_phase', in the logic of u_desc.record_phase"
26,all,caught,"test=collide,loss_reuse,abort_lanes,base_wrap_4,timeout_carriers","rtl/arq_ackmerge.sv:248: u_ackmerge.ack_bitmap_q[108] stuck at 0 in 'ack_bitmap_q[c] & low_mask', in the logic of u_ackmerge.g_place[3].field_q (Yosys's $and, pin A, bit 12 of 32)"
27,all,caught,test=workload,"rtl/arq_egress.sv:148: '!engine_valid & queue_empty' stuck at 0, in the logic of g_lane[0].u_egress.queue_store"
28,all,caught,"test=wrap,bank_round_robin","rtl/arq_ackmerge.sv:486: bit 0 of a constant inverted in 'end else if (queue_set[s]) begin', in the logic of u_ackmerge.g_slot[22].slot_waiting"
29,all,caught,"test=collide,loss_reuse,abort_lanes,base_wrap_4,timeout_carriers","rtl/arq_cfg_core.sv:94: u_ring.file_timeout_base[3] inverted in 'end else if (file_capture) begin', in the logic of u_cfg.cfg_timeout_base (Yosys's $mux, pin B, bit 3 of 16)"
90,control,caught,"test=wrap,bank_round_robin","rtl/arq_ackmerge.sv:480: u_ackmerge.mark_set[85] stuck at 1 as the condition of 'end else if (mark_set[s]) begin', in the logic of u_ackmerge.g_slot[85].slot_attempt"
91,control,caught,test=loss,"rtl/arq_egress.sv:335: g_lane[3].u_egress.want_abort stuck at 0 in 'room & want_abort', in the logic of g_lane[3].u_egress.load_abort"
92,control,caught,"test=wrap,bank_round_robin","rtl/arq_ackmerge.sv:482: u_carrier.decide_give_up inverted as the condition of 'slot_attempt <= mark_attempt;', in the logic of u_ackmerge.g_slot[51].slot_attempt"
93,control,caught,test=workload,"rtl/arq_bank.sv:75: bit 0 of a constant inverted in 'last_lane + 2'(step)', in the logic of g_bank[0].u_bank.grant_lane (Yosys's $add, pin B, bit 0 of 2)"
94,control,caught,test=workload,rtl/arq_egress.sv:251: g_lane[1].u_egress.reads_started stuck at 0
95,control,caught,test=workload,"rtl/arq_desc.sv:282: 'result_valid && !result_word' inverted as the condition of 'if (result_valid && !result_word) begin', in the logic of u_desc.first_attempt"
96,control,caught,test=workload,rtl/arq_ingress.sv:143: u_ingress.fold_bus stuck at 1
97,control,caught,"test=stall,queue_edge,rate_bits","rtl/arq_egress.sv:395: g_lane[1].u_egress.out_load stuck at 0 as the condition of 'if (out_load) begin', in the logic of g_lane[1].u_egress.out_is_abort"
98,control,caught,test=workload,"rtl/arq_ingress.sv:151: u_ingress.last_word inverted in 'if (accept) begin', in the logic of u_ingress.fold_last"
99,control,caught,test=workload,"rtl/arq_egress.sv:169: 'queue_tail == 3'(i)' stuck at 1 in 'queue_store && (queue_tail == 3'(i))', in the logic of g_lane[0].u_egress.g_queue[1].u_entry_gate.enable"
100,control,caught,"test=latency,new_before_resend",rtl/arq_desc.sv:92: u_desc.record_read is never reset
101,control,caught,test=workload,"rtl/arq_egress.sv:157: bit 0 of the value after 'queue_tail <= queue_tail + 3'd1;' stuck at 1, in the logic of g_lane[3].u_egress.queue_tail (Yosys's $mux, pin Y, bit 0 of 3)"
102,control,caught,test=workload,"rtl/arq_carrier.sv:439: 'decide_held && decide_ok' stuck at 0 in 'decide_held && decide_ok && !(mark_prev && decide_same)', in the logic of u_ackmerge.mark_ready"
103,control,caught,test=workload,"rtl/arq_ackmerge.sv:400: 'lost != '0' stuck at 0 in 'loss_any || lost != '0', in the logic of u_ackmerge.lost"
104,control,caught,"test=giveup,send_time,deep_retry","rtl/arq_carrier.sv:430: 'event_attempt >= retry_limit' stuck at 0, in the logic of u_carrier.decide_give_up"
105,control,caught,"test=wrap,bank_round_robin","rtl/arq_pick.sv:36: u_ackmerge.u_lost_pick.valid[336] inverted in 'valid[2*n] || valid[2*n + 1]', in the logic of u_ackmerge.u_lost_pick.valid"
106,control,caught,test=workload,"rtl/arq_ingress.sv:90: bit 0 of a constant inverted in 'word_count + 5'd1', in the logic of u_ingress.word_index"
107,control,caught,test=loss,"rtl/arq_egress.sv:432: g_lane[3].u_egress.load_abort stuck at 1 in '!load_abort', in the logic of g_lane[3].u_egress.abort_pending"
108,control,caught,test=workload,rtl/arq_egress.sv:340: g_lane[3].u_egress.emit_last stuck at 0
109,control,caught,test=workload,"rtl/arq_egress.sv:220: 'owner_seq == engine.seq' inverted, in the logic of g_lane[1].u_egress.check_seq_equal"
