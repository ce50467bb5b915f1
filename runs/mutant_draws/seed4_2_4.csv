number,draw,verdict,run,change
0,all,caught,"test=ring_reset,timeout_bits,base_wrap_2","rtl/arq_desc.sv:312: u_desc.event_count[0] stuck at 0 in 'event_count != 0', in the logic of u_carrier.timeout_valid (Yosys's $reduce_bool, pin A, bit 0 of 3)"
1,all,caught,"test=latency,new_before_resend","rtl/arq_carrier.sv:156: bit 5 of 'fits ? 8'(shifted - {1'b0, rate[c]}) : shifted[7:0]' stuck at 0 in 'if (start) begin', in the logic of u_carrier.g_divider[2].remainder_q (Yosys's $mux, pin A, bit 5 of 8)"
2,all,survived,,rtl/arq_ackmerge.sv:241: u_ackmerge.g_place[1].loss_q is never reset
3,all,caught,"test=wrap,bank_round_robin","rtl/arq_egress.sv:251: g_lane[3].u_egress.read_word[1] stuck at 1 (Yosys's $aldff, pin Q, bit 1 of 5)"
4,all,caught,"test=core_reset,reset_order",rtl/arq_ring.sv:351: u_ring.file_mirror_valid stuck at 0
5,all,caught,test=loss,rtl/arq_clock_gate.sv:8: u_ackmerge.g_slot[37].u_gate.enable stuck at 1 at pin GATE of u_ackmerge.g_slot[37].u_gate.u_gate
6,all,caught,test=workload,"rtl/arq_pick.sv:36: u_ackmerge.u_lost_pick.valid[346] inverted in 'valid[2*n] || valid[2*n + 1]', in the logic of u_ackmerge.u_lost_pick.valid"
7,all,caught,test=workload,rtl/arq_bank.sv:93: g_bank[4].u_bank.write_q stuck at 0
8,all,caught,test=workload,"rtl/arq_cfg_core.sv:225: u_cfg.stat_next_seq[2] inverted (Yosys's $dff, pin Q, bit 2 of 12)"
9,all,caught,test=workload,"rtl/arq_xbar.sv:28: bit 35 of 'data | ({64{hit[b]}} & bank_rdata[b])' stuck at 0 in 'data | ({64{hit[b]}} & bank_rdata[b])', in the logic of u_xbar.g_lane[3].data (Yosys's $or, pin A, bit 35 of 64)"
10,all,equivalent,,rtl/arq_ingress.sv:105: u_ingress.block_seq is never reset
11,all,caught,test=workload,rtl/arq_crc32.sv:30: u_ingress.u_crc.crc_out[13] stuck at 1
12,all,caught,test=workload,rtl/arq_reset_sync.sv:11: u_ring_reset.sync is never reset
13,all,caught,test=workload,"rtl/arq_sram_512x64.sv:14: '~write' stuck at 0 in 'enable & ~write', in the logic of g_bank[5].u_bank.u_sram.rdata"
14,all,caught,test=workload,"rtl/arq_sync.sv:12: u_ring.u_file_sync.q[0] inverted (Yosys's $aldff, pin Q, bit 0 of 2)"
15,all,caught,test=workload,"rtl/arq_sram_256x32.sv:14: u_desc.u_ram.write inverted in '~write', in the logic of u_desc.u_ram.rdata"
16,all,caught,test=workload,"rtl/eunice_arq.sv:370: bit 2 of '~done_aborted' inverted in 'done & ~done_aborted', in the logic of u_cfg.count_sent (Yosys's $and, pin B, bit 2 of 4)"
17,all,caught,test=workload,"rtl/arq_ackmerge.sv:505: g_lane[2].u_egress.check_slot[6] inverted in 'attempt[check_slot[l]]', in the logic of g_lane[2].u_egress.owner_attempt (Yosys's $not, pin A, bit 6 of 7)"
18,all,caught,test=workload,"rtl/arq_egress.sv:394: g_lane[3].u_egress.emit stuck at 0 in 'spare_valid | emit', in the logic of g_lane[3].u_egress.spare_valid"
19,all,survived,,rtl/arq_ackmerge.sv:222: u_ackmerge.place_valid is never reset
20,all,caught,test=workload,"rtl/arq_egress.sv:421: g_lane[0].u_egress.engine_release stuck at 1 as the condition of 'end else if (engine_release) begin', in the logic of g_lane[0].u_egress.engine_valid"
21,all,caught,"test=wrap,bank_round_robin","rtl/arq_ackmerge.sv:550: 'next_slot == staged_slot' stuck at 1 in 'alloc && next_slot == staged_slot', in the logic of u_ackmerge.staged_live"
22,all,survived,,rtl/arq_ackmerge.sv:469: u_ackmerge.g_slot[60].slot_waiting stuck at 0
23,all,caught,test=workload,"rtl/arq_egress.sv:169: g_lane[0].u_egress.queue_store stuck at 1 in 'queue_store && (queue_tail == 3'(i))', in the logic of g_lane[0].u_egress.g_queue[0].u_entry_gate.enable"
24,all,caught,test=workload,"rtl/arq_egress.sv:299: bit 1 of the value after 'skid_head <= {skid_head[SKID_DEPTH-2:0], skid_head[SKID_DEPTH-1]};' stuck at 0, in the logic of g_lane[1].u_egress.skid_head (Yosys's $mux, pin Y, bit 1 of 5)"
25,all,caught,"test=collide,loss_reuse,abort_lanes,base_wrap_4,timeout_carriers","rtl/arq_desc.sv:299: u_carrier.timeout_cycles[19] stuck at 0 in 'timeout_cycles[check_carrier]', in the logic of u_desc.overdue (Yosys's $bmux, pin A, bit 19 of 64)"
26,all,caught,"test=wrap,bank_round_robin","rtl/arq_ackmerge.sv:195: u_ackmerge.g_place[0].first[7] stuck at 0 in 'first[7:5] != '0', in the logic of u_ackmerge.g_place[0].low_mask (Yosys's $reduce_bool, pin A, bit 2 of 3)"
27,all,equivalent,,rtl/arq_ring.sv:129: u_ring.frame_addr is never reset
28,all,caught,"test=joint_reset,config_transfer,held_clock_lanes,base_wrap_3,base_wrap_5","rtl/arq_pick.sv:37: u_ackmerge.u_base_pick.valid[460] stuck at 0 in 'valid[2*n] ? node_index[2*n] : node_index[2*n + 1]', in the logic of u_ackmerge.u_base_pick.node_index"
29,all,caught,"test=giveup,send_time,deep_retry","rtl/arq_ackmerge.sv:539: bit 0 of 'event_carrier | (carrier[s] & {2{event_select[s]}})' stuck at 0 in 'event_carrier | (carrier[s] & {2{event_select[s]}})', in the logic of u_ackmerge.event_carrier (Yosys's $or, pin A, bit 0 of 2)"
30,all,caught,"test=wrap,bank_round_robin","rtl/arq_ackmerge.sv:486: u_ackmerge.queue_set[64] stuck at 1 in 'end else if (queue_set[s]) begin', in the logic of u_ackmerge.g_slot[64].slot_sent"
31,all,caught,test=workload,"rtl/arq_egress.sv:394: g_lane[0].u_egress.spare_valid stuck at 1 in 'spare_valid | emit', in the logic of g_lane[0].u_egress.spare_valid"
90,control,caught,test=workload,"rtl/arq_sram_512x64.sv:14: g_bank[1].u_bank.u_sram.write inverted in '~write', in the logic of g_bank[1].u_bank.u_sram.rdata"
91,control,caught,test=loss,"rtl/arq_egress.sv:229: '!committed' stuck at 1 in 'check_valid & !committed', in the logic of g_lane[2].u_egress.stale_now"
92,control,caught,test=workload,"rtl/arq_egress.sv:281: 'rdata_valid & !(load_data & (skid_count == 3'd0))' stuck at 0, in the logic of g_lane[3].u_egress.skid_push"
93,control,caught,"test=ring,report_meets_timeout,link_bits,base_wrap_1",rtl/arq_ring.sv:114: u_ring.header_execute stuck at 1
94,control,caught,test=workload,"rtl/arq_pick.sv:36: u_ackmerge.u_lost_pick.valid[289] stuck at 1 in 'valid[2*n] || valid[2*n + 1]', in the logic of u_ackmerge.u_lost_pick.valid"
95,control,caught,test=loss,"rtl/arq_carrier.sv:336: u_ingress.complete stuck at 0 in '!complete', in the logic of u_carrier.send_pending"
96,control,caught,test=workload,rtl/arq_egress.sv:382: g_lane[1].u_egress.egr_tlast stuck at 0
97,control,caught,test=workload,"rtl/arq_egress.sv:236: 'granted & (read_word == 5'd31)' stuck at 1 in 'reads_done | (granted & (read_word == 5'd31))', in the logic of g_lane[0].u_egress.reads_done_after"
98,control,caught,test=workload,rtl/arq_ring.sv:129: u_ring.frame_execute stuck at 0
99,control,caught,test=workload,"rtl/arq_desc.sv:288: 'result_valid && result_word' stuck at 1, in the logic of u_desc.check_valid"
100,control,caught,test=workload,"rtl/arq_bank.sv:73: the value after 'if (!grant_any && read_hit[2'(last_lane + 2'(step))]) begin' inverted in 'if (!grant_any && read_hit[2'(last_lane + 2'(step))]) begin', in the logic of g_bank[0].u_bank.grant_any"
101,control,caught,test=workload,"rtl/arq_egress.sv:157: g_lane[0].u_egress.queue_store stuck at 0 as the condition of 'queue_tail <= queue_tail + 3'd1;', in the logic of g_lane[0].u_egress.queue_tail"
102,control,caught,test=workload,"rtl/arq_egress.sv:160: g_lane[0].u_egress.queue_pop inverted as the condition of 'queue_head <= queue_head + 3'd1;', in the logic of g_lane[0].u_egress.queue_head"
103,control,equivalent,,"rtl/arq_ring.sv:101: u_ring.ring_in_valid stuck at 1 as the condition of 'if (ring_in_valid) begin', in the logic of u_ring.stage_discard"
104,control,caught,"test=wrap,bank_round_robin","rtl/arq_egress.sv:169: g_lane[2].u_egress.queue_store stuck at 0 in 'queue_store && (queue_tail == 3'(i))', in the logic of g_lane[2].u_egress.g_queue[2].u_entry_gate.enable"
105,control,equivalent,,"rtl/arq_ingress.sv:169: u_ingress.crc_due stuck at 1 as the condition of 'if (crc_due) begin', in the logic of u_ingress.complete_slot"
106,control,caught,test=workload,rtl/arq_cfg_core.sv:106: u_cfg.first_file inverted
107,control,caught,test=workload,"rtl/arq_cfg_core.sv:149: 'ring_running_sync & file_held' inverted in 'ring_running_sync & file_held & !holdoff', in the logic of u_cfg.cfg_ready"
108,control,set aside,,rtl/arq_cfg_core.sv:73: u_cfg.file_held is never reset
109,control,caught,test=workload,rtl/arq_desc.sv:181: u_desc.tag_word stuck at 0
110,control,caught,test=loss,"rtl/arq_carrier.sv:323: '!staged_live' inverted in 'send_pending || !staged_live', in the logic of u_carrier.staged_valid"
111,control,caught,test=workload,"rtl/arq_egress.sv:396: 'spare_valid ? spare_last : emit_last' inverted, in the logic of g_lane[1].u_egress.egr_tlast"
112,control,survived,,"rtl/arq_cfg_core.sv:127: 'file_capture && joint_fresh' inverted as the condition of 'end else if (file_capture && joint_fresh) begin', in the logic of u_cfg.seq_load_value"
