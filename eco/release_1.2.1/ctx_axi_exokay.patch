EXOKAY taken as an error: the fill path hands it to the banks as DECERR
--- a/rtl/ctx_axi.sv
+++ b/rtl/ctx_axi.sv
@@ -170,10 +170,12 @@
     .gated_clk (fill_clk)
   );
 
+  // EXOKAY goes on to the banks as DECERR. The block issues only normal
+  // reads, so an exclusive-okay answer comes from a faulty subordinate.
   always_ff @(posedge fill_clk) begin
     fill_data <= m_axi_rdata;
     fill_walk <= m_axi_rid[WALK_ID_W-1:0];
-    fill_resp <= m_axi_rresp;
+    fill_resp <= {m_axi_rresp[1] | m_axi_rresp[0], m_axi_rresp[0]};
   end
 
   always_ff @(posedge clk) begin
