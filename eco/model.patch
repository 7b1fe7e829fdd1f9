diff --git a/model/bcr_model.py b/model/bcr_model.py
index d3ca4c3..ca4f45c 100644
--- a/model/bcr_model.py
+++ b/model/bcr_model.py
@@ -136,7 +136,7 @@ FARROW_SCALE = 256
 REFERENCE_GAIN = 5                             # the trigger reference moves 2^-5 of its error a bit
 REFERENCE_LIMIT = 1 << 22                      # four clk_core cycles in NCO units
 TRIGGER_DELAY = 4                              # cycles added to trig_fsync when the reference is on the instant
-ACQUIRE_COUNT = 0                              # on-time interpolants in a burst after reset with a fast integrator
+ACQUIRE_COUNT = 1536                           # on-time interpolants in a burst after reset with a fast integrator
 ACQUIRE_RESTART = 512                          # acquisition's interpolants after which a burst end restarts it
 
 
diff --git a/model/make_cases.py b/model/make_cases.py
index ed86dea..d602e21 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -18,10 +18,10 @@ POSTAMBLE = 8
 REALIGN = 24                                   # K28.5 after forced code errors
 FORWARD_PERIOD = 4096                          # words in fwd.hex
 CONVERGENCE = 3000                             # passes of forward data before the first burst
-TRIGGER_WINDOW = (0.215, 0.235)                 # middle of the last bit, samples after the nearest sample
+TRIGGER_WINDOW = (0.225, 0.245)                 # middle of the last bit, samples after the nearest sample
 ECHO_WINDOW = (0.46, 0.49)                     # the same where a residual echo is left
 FRONT_END_WINDOW = (0.465, 0.470)              # the same behind the front end, which delays the lock point
-FRONT_END_LOCK = 33.89                         # nominal trigger reference behind the front end, cycles after t_b
+FRONT_END_LOCK = 33.97                         # nominal trigger reference behind the front end, cycles after t_b
 LATENCY = 144                                  # cycles from the trigger reference of the last bit
 PHASE_ERROR = 0.3                              # bound on the recovered phase error, samples
 
