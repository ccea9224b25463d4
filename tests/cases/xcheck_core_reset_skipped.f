// Core reset released at the first edge, before it can reach the synchronizer
+core_hold=0
