Devizes-MRG interface
=====================

Devizes-MRG merges up to eight sorted runs of 32-byte records, read from memory through two AXI4 read ports, into one sorted run that leaves on four record streams. Software sets up a job through the register port and starts it. This note gives everything that is seen at the ports and registers. Sizes, budgets and the inner structure are in the plan.

Records and order
-----------------

A record is 256 bits. Byte 0 sits in bits [7:0], as on the read data bus.

======  ==========  =====  ==========================================================
Bytes   Bits        Width  Field
======  ==========  =====  ==========================================================
0-15    [127:0]     128    key, compared as an unsigned big-endian byte string
16-22   [183:128]   56     sequence number, little-endian
23      [191:184]   8      type, carried and never interpreted
24-31   [255:192]   64     value handle
======  ==========  =====  ==========================================================

The input order of all records of a job is key ascending, then sequence number descending, then run index ascending, then position in the run ascending. Every record therefore has a unique input rank from 0 to N-1, where N is the number of records in the job.

A record is shadowed when the record of the next lower input rank has the same key. Shadowed records are never emitted. Every other record is emitted exactly once. Tombstones and other types are records like any other.

Each run must be sorted by key ascending and then sequence number descending, and its fence table must hold the key of every 64th record. If these rules are broken, the records emitted and their order are not specified, but every segment is still closed and the job still ends (see `Read errors and bad input`_).

Jobs and rounds
---------------

A job has a run count C from 1 to FAN_IN, the number of runs that the block is built for (8 as delivered). For each run r below C it has a record base address, a length L(r) from 0 to 16,384 records and a fence table address. Runs at and above C are treated as empty. The job has N = L(0) + ... + L(C-1) records.

The job is processed in R = max(1, ceil(N / 16,384)) rounds. Round n covers the input ranks from 16,384n up to M(n) records later, where M(n) is 16,384 for every round but the last, and the remainder (0 to 16,384) for the last. Within round n, stream k (0 to 3) carries the records of input ranks

    16,384n + floor(k M(n) / 4)  up to, but not including,  16,384n + floor((k+1) M(n) / 4)

less the shadowed ones, in input order. This is one segment. Every stream carries exactly R segments, round by round. A full round gives every stream 4,096 input records. In a short last round the shares differ by at most one record, and a stream's share can be zero.

Register port
-------------

The register port runs on `reg_clk`. Each access is a four-phase handshake sampled on the rising edge of `reg_clk`:

1. The host drives `csr_write`, `csr_addr` and, for a write, `csr_wdata`, and raises `csr_req`. These stay stable while `csr_req` is high.
2. The block raises `csr_ack`. For a read, `csr_rdata` is valid and steady while `csr_ack` is high.
3. The host lowers `csr_req`.
4. The block lowers `csr_ack`. The host may then raise `csr_req` for the next access.

`csr_ack` rises no earlier than the cycle after `csr_req` is seen high. Every phase may take several cycles. While `reg_rst_n` is low, and until its synchroniser releases, `csr_ack` stays low and no access is taken. A request raised during that time, including in the first cycle after `reg_rst_n` rises, is completed once the register logic leaves reset. `csr_rdata` is zero whenever `csr_ack` is low.

`csr_addr` is a word address. Addresses not listed, and bits that a register does not list, read as zero and ignore writes.

=========  ================  ======  =================================================================
Address    Name              Access  Contents
=========  ================  ======  =================================================================
0x00       CONTROL           W       bit 0 START: writing 1 starts a job. Reads as 0.
0x01       STATUS            R       bit 0 BUSY, bit 1 DONE, bit 2 READ_ERROR, bit 3 SEARCH_ERROR
0x02       RUN_COUNT         R/W     bits [3:0]: C. Zero gives a job with no records, and values above FAN_IN are taken as FAN_IN.
0x03       ERROR_ADDR_LOW    R       bits [31:0] of the address of the first read that failed
0x04       ERROR_ADDR_HIGH   R       bits [7:0]: bits [39:32] of that address
0x10+8r    RUN_BASE_LOW(r)   R/W     bits [31:6] of run r's record base address
0x11+8r    RUN_BASE_HIGH(r)  R/W     bits [7:0]: bits [39:32] of run r's record base address
0x12+8r    RUN_LENGTH(r)     R/W     bits [14:0]: L(r). Values above 16,384 are taken as 16,384.
0x13+8r    FENCE_LOW(r)      R/W     bits [31:6] of run r's fence table address
0x14+8r    FENCE_HIGH(r)     R/W     bits [7:0]: bits [39:32] of run r's fence table address
=========  ================  ======  =================================================================

Here r runs from 0 to 7. Every job register (RUN_COUNT and the run registers) resets to zero on `reg_rst_n` and reads back what was written, including the reserved values. At a FAN_IN below 8, the registers of runs FAN_IN to 7 read as zero and ignore writes.

STATUS
~~~~~~

========  ============  =========================================================================
Bit       Name          Meaning
========  ============  =========================================================================
0         BUSY          A START has been taken and its job has not ended or been abandoned
1         DONE          The last job started has ended. Cleared when a START is taken.
2         READ_ERROR    The last job that ended saw a read response other than OKAY
3         SEARCH_ERROR  The last job that ended could not place a lane boundary exactly
========  ============  =========================================================================

BUSY and DONE are never read as 1 together. A job ends once the last transfer of every stream's last segment has taken place and every read of the job has returned. When it ends, BUSY falls and DONE is set at the same `reg_clk` edge, so from a START on one of the two reads 1 until a reset.

READ_ERROR, SEARCH_ERROR and the error address are updated at that edge too, and hold until the next START is taken or `reg_rst_n` is asserted. The error address is that of the first read whose response was not OKAY, in order of arrival (the `rvalid` and `rready` handshake), port 0's first when both ports take one at the same edge. It is zero when there was none.

Starting a job
~~~~~~~~~~~~~~

A write of 1 to START is taken when BUSY is 0. Its acknowledge is held back until the core logic is out of reset, so a START written while `rst_n` is low, or in the first cycles after it rises, starts the job once the core is ready. A START whose acknowledge has not risen when `rst_n` or `reg_rst_n` falls either starts its job after the reset or starts none, and STATUS shows which. Once `csr_ack` has risen the job has started, and a reset that falls later meets it as a running job (section Resets). A START written while BUSY is 1 is acknowledged and ignored: the running job is unaffected and no second job is queued.

When a START is taken, the job registers are copied into the core, BUSY is set and DONE, READ_ERROR, SEARCH_ERROR and the error address are cleared. Writes to job registers while BUSY is 1 are accepted and apply to the next job only. A write to a job register in the few cycles while a START is being copied has its acknowledge held back until the copy is made.

Read ports
----------

Each read port is an AXI4 read-only manager with 512-bit data, on `clk`, reset by `rst_n`. Every request is a single beat: `arlen` = 0, `arsize` = 6 (64 bytes) and `arburst` = 1 (INCR), at a 64-byte aligned address. Record beats carry records 2j and 2j+1 of a run, at the run's base address plus 64j. Fence beats carry fences 4j to 4j+3, at the fence table address plus 64j, fence 4j+i in bytes 16i to 16i+15 with its key byte 0 first, as the table holds them in memory. The block reads only beats that hold records 0 to L(r) - 1 of the runs below C or fences 0 to ceil(L(r) / 64) - 1 of their tables, and a lane's reads fetch only beats that hold records of its own segments. A beat may hold records or fences that the job does not use, which are ignored.

The slave must return `rid` equal to the request's `arid` and keep the order of responses that share an ID. Responses with different IDs may return in any order and with any gaps. The order of requests is not specified. At most one request is issued per port per cycle.

Port p (0 or 1) fetches the records of lanes 2p and 2p + 1, and the fence tables and bracketing blocks of runs 4p to 4p + 3. A beat can be read more than once, on one port or on both, when two lanes or a lane and the search need its records. Each ID names one destination, whose responses must stay in order:

==============  ===========================================================
`arid[5:0]`     Destination
==============  ===========================================================
`00 s rrr`      run buffer of run r (0 to 7) in lane 2p + s
`01 00 qq`      bracketing block of run 4p + q, for the boundary search
`01 01 qq`      fence table of run 4p + q
==============  ===========================================================

The other ID values are not used. `rlast` is ignored (every response is one beat).

`axi*_rready` may fall at any time, including for several cycles when responses return out of issue order. `axi*_arvalid` stays high until `axi*_arready` is seen, with its request unchanged.

A response with `rresp` other than OKAY is treated as data: its bytes are used as they arrived, the job continues, and the job ends with READ_ERROR set.

Record streams
--------------

Stream k is on `reck_valid`, `reck_ready`, `reck_data[255:0]`, `reck_last` and `reck_empty`, on `clk`, reset by `rst_n`. A transfer takes place on each rising edge at which `valid` and `ready` are both high. `valid` never falls, and `data`, `last` and `empty` never change, until the transfer has taken place.

A segment is one or more transfers. Every transfer of a non-empty segment carries one record, with `last` high on its final record and `empty` low. A segment with no record is a single transfer with `last` and `empty` high and `data` zero. `ready` may be low for any number of cycles and the stream then waits. The streams are independent: a stream can run ahead of the others by any number of segments.

Resets
------

`rst_n` is the core reset and also the reset of both read ports and of the four record streams. The slave and the sink must be reset with it, so no response of an earlier request arrives after `rst_n` rises. `reg_rst_n` resets the register port. Either can be asserted alone at any time, and each is asserted asynchronously and released synchronously inside the block. Each reset stays low across at least one rising edge of its own clock (`clk` for `rst_n`, `reg_clk` for `reg_rst_n`), and `rst_n` rises synchronously to `clk`, as AXI4 requires of ARESETn.

=================  =========================================================================================
Reset              Outcome
=================  =========================================================================================
`rst_n` alone      The running job is abandoned: no further request, response or transfer is taken, and the
                   streams drop any segment in progress. `arvalid`, `rready` and every stream's `valid` are
                   low from the first rising edge of `clk` in reset until the core has left reset. BUSY reads
                   0 within six `reg_clk` cycles, DONE stays 0 and the job registers keep their values. A
                   START taken later runs a new job from its start.
`reg_rst_n` alone  The job registers, DONE, READ_ERROR, SEARCH_ERROR and the error address are cleared. A
                   running job continues to its end with the values copied at its START, and BUSY stays 1
                   until then. DONE is set at its end if that comes after the register logic has left reset.
=================  =========================================================================================

Read errors and bad input
-------------------------

A job always ends. The lane boundary search is bounded, and when it cannot place a boundary exactly, for example because a fence or record beat came back with an error and zero data, it places the boundary so that the shares still add up to the round and no run's position moves backwards, and the job ends with SEARCH_ERROR set. Each stream still carries exactly R segments. The content of the segments is then not specified.

Throughput
----------

On eight runs of 16,384 records in which record i of run r has key 8i + r, with 400 cycles of read latency and in-order responses, the block takes in 3.4 input records per cycle or more over rounds 1 to 6. A lane emits one record per cycle while its run buffers hold data. A single run can be fetched at no more than 64 records per read round trip, so a job whose records lie in disjoint key ranges runs at about 0.14 records per cycle per lane at 400 cycles of latency, where the round trip is the read latency plus about 50 cycles inside the block.
