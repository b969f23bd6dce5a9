====
Runs
====

One row per run that decided something, newest last within each level. The
record column names the record by the start of its title. WNS
and TNS are setup at the slow corner with the func SDC after placement, from
placement parasitics, before any timing repair. Overflow is from a global
route run outside the flow, where one was made. Area is standard cells, taps
and macros as placed (at the top, the slices count as macros). Hold and DRC
are not measured before the clock tree and routing. The top's figures rest on
the slice's abstract and are estimates.

========= ========= ================= =========== ========== ========== ====== ========== ===== ============
run       level     record            stage       WNS (ps)   TNS (ps)   hold   overflow   DRC   area (um²)
========= ========= ================= =========== ========== ========== ====== ========== ===== ============
slice-1   raq_slice slice outline     placement   -42.5      -73.7      --     4,709      --    9,026
slice-2   raq_slice slice outline     placement   -83.5      -2,049.9   --     2,953      --    9,029
slice-2a  raq_slice slice macros      placement   -48.6      -568.3     --     2,825      --    9,036
slice-2b  raq_slice slice macros      placement   -60.0      -768.4     --     1,492      --    9,037
slice-2c  raq_slice slice macros      placement   -93.2      -1,573.0   --     3,726      --    9,038
slice-3   raq_slice slice macros      placement   -62.0      -1,279.3   --     1,315      --    9,039
slice-4   raq_slice placement timing  placement   120.9      0.0        --     --         --    9,046
top-1     raq_top   top floorplan     global      --         --         --     --         --    --
top-2     raq_top   top floorplan     placement   -31.2      -31.2      --     --         --    --
top-3     raq_top   top floorplan     placement   -1.6       -4.0       --     --         --    77,287
top-4     raq_top   top floorplan     placement   -20.8      -75.7      --     530        --    77,278
top-5     raq_top   top floorplan     placement   6.5        0.0        --     292        --    77,280
top-6     raq_top   placement timing  placement   -11.8      -36.4      --     --         --    77,290
========= ========= ================= =========== ========== ========== ====== ========== ===== ============
