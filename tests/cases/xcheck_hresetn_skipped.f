// hresetn never asserted, so the AHB slave starts unknown
+ahb_hold=0
