Devizes-MRG plan
================

Partition interfaces
--------------------

Every partition port is driven by a register or feeds a register, through at most a buffer, except that a ready input may also drive the load enable of its own interface's output register. Each partition takes `clk` and the raw `rst_n`, synchronises the reset itself, and may leave reset one cycle before or after the top. FAN_IN is 8 in the widths below.

Lane
~~~~

=================  =====  ===  =====================================================================
Port               Width  Dir  Use
=================  =====  ===  =====================================================================
`wr_valid`         1      in   a record for a run buffer
`wr_run`           3      in   its run
`wr_data`          256    in   the record
`credit`           8      out  bit r: one record slot of run r's buffer freed in this cycle
`desc_valid`       1      in   a segment descriptor
`desc_ready`       1      out  the lane can take a descriptor
`desc_count`       104    in   bits [13r+12:13r]: records of run r in the segment, 0 to 4,096
`out_valid`        1      out  a record stream transfer
`out_ready`        1      in
`out_data`         256    out
`out_last`         1      out  last transfer of the segment
`out_empty`        1      out  the segment has no record (with `out_last`)
=================  =====  ===  =====================================================================

Each run buffer holds 64 records. The top holds 64 credits for each run buffer after reset, spends one for each record that it writes and gets one back for each `credit` bit. It writes a run's records in run order, and a segment's records of a run directly after those of the run's previous segment. A write takes at most one record per cycle and is never refused.

A descriptor is taken when `desc_valid` and `desc_ready` are both high. The lane holds the descriptors of the current and the next segment, so the top can send a segment's descriptor before or after its records. The lane merges the segment's records of all eight runs in input order, drops every record whose key equals the key of the record before it in the same segment, and emits the rest on the output with `out_last` on the final one. A segment whose counts are all zero gives one transfer with `out_last` and `out_empty`. The output follows the record stream rules of the interface note.

Split partition
~~~~~~~~~~~~~~~

=====================  =====  ===  ================================================================
Port                   Width  Dir  Use
=====================  =====  ===  ================================================================
`job_start`            1      in   one-cycle pulse at the start of a job
`job_length`           120    in   bits [15r+14:15r]: L(r), 0 to 16,384, zero for unused runs;
                                   stable from `job_start` to the next `job_start`
`wr0_valid`            1      in   a write from read port 0, for runs 0 to 3
`wr0_fence`            1      in   1: a fence, 0: a record of a bracketing block
`wr0_run`              2      in   run within the half (run = `wr0_run` for port 0)
`wr0_address`          8      in   fence index 0 to 255, or record index 0 to 63 in the block
`wr0_data`             256    in   the record, or the fence key in bits [127:0]
`wr1_*`                       in   the same from read port 1, for runs 4 to 7 (run = 4 + `wr1_run`)
`fetch_valid`          1      out  a request to load a bracketing block
`fetch_ready`          1      in
`fetch_run`            3      out
`fetch_block`          8      out  block b: records 64b to 64b+63 of the run, or to its end
`bound_valid`          1      out  a boundary
`bound_ready`          1      in
`bound_corank`         128    out  bits [16r+14:16r]: records of run r below the boundary; bit 16r+15 is 0
`bound_straddle`       1      out  the records on either side of the boundary share a key
`bound_error`          1      out  the search ended without exact positions, which were forced
=====================  =====  ===  ================================================================

After `job_start` the top writes every fence of every run: run r has ceil(L(r)/64) fences, fence b being the key of record 64b. The split counts them and starts searching when all have arrived. For a fetch request the top writes the records of that block at addresses 0 upwards, and the split counts them to know when the block is loaded. The split never has two requests of one run outstanding. Writes are never refused.

For a job of R rounds, the split gives 4R boundaries in order: for each round n and k = 1 to 4, the boundary at input rank 16,384n + floor(k M(n) / 4), as defined in the interface note. The last is at rank N, with the run lengths as co-ranks. A boundary's co-ranks are the numbers of records of each run whose input rank is below the boundary's rank. `bound_straddle` is 1 when both the record just below and the record just above the boundary exist and have the same key.
