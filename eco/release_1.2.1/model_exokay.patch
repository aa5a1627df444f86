EXOKAY taken as an error in the reference model
--- a/model/ctx_ref_pkg.sv
+++ b/model/ctx_ref_pkg.sv
@@ -135,8 +135,9 @@
     return beat;
   endfunction
 
+  // EXOKAY is an error too, because every read is a normal one.
   function automatic bit resp_is_error(bit [1:0] resp);
-    return resp[1];
+    return resp != 2'd0;
   endfunction
 
   // configuration packets
