ECO 1 (release 1.2): a stopped user's accumulator slots are freed in an idle partition

Reason: the Nolana-ULRX test plan, section Mutants, lists a weakness found by a probe. A
stop in an otherwise idle partition raises the scheduler's stop mask for one cycle, in which
the packet queue reports no work: the mask is taken into the queue's pending set only at the
next clock edge. With every other unit idle, the entry clock gate closes at that edge, the
scheduler's mask register holds its value and the queue never takes it, so the release walk
that frees the stopped user's accumulator slots starts only when the next register access
opens the gate. An activation over those slots written as a lone UCFG0 write then finds them
occupied and is refused (PSTATUS[2] set, sts_refused pulses), where the interface
specification, section Partition registers, refuses an activation only over slots of another
active user.

Change: the queue counts as busy in the cycle in which a finish or a stop mask reaches it, so
that the gate stays open for the edge that takes the mask. The terms |finish_mask and
|stop_mask already feed the queue's retire_busy output. No register is added or removed.

--- a/rtl/carrier/packet_queue.sv
+++ b/rtl/carrier/packet_queue.sv
@@ -229,7 +229,9 @@
   end
 
   assign retire_busy = walk != WALK_IDLE || (|pending) || (|finish_mask) || (|stop_mask);
-  assign busy = walk != WALK_IDLE || (|pending) || count != '0 || read != READ_IDLE ||
-                done || drop || release_slot || send_start;
+  // a finish or stop mask is work from the cycle it arrives: it stands for one cycle only, and with the
+  // rest of the partition idle the entry gate would otherwise close before the mask is taken
+  assign busy = walk != WALK_IDLE || (|pending) || (|finish_mask) || (|stop_mask) || count != '0 ||
+                read != READ_IDLE || done || drop || release_slot || send_start;
 
 endmodule
