Logit processor interface guide
===============================

Ports
-----

============================ ===== ====== ============================================
Port                         Dir   Width  Description
============================ ===== ====== ============================================
``clk``                      in    1      core clock, 1.125 GHz
``rst_n``                    in    1      core reset, active low, asynchronous assertion
``s_logit_tvalid``           in    1      logit stream valid
``s_logit_tready``           out   1      logit stream ready
``s_logit_tdata``            in    128    eight BF16 logits, lane i in bits 16i+15:16i
``s_logit_tuser``            in    8      mask bit per lane
``s_logit_tid``              in    6      node index
``s_logit_tlast``            in    1      last beat of the node
``m_cand_tvalid``            out   1      candidate stream valid
``m_cand_tready``            in    1      candidate stream ready
``m_cand_tdata``             out   64     candidate beat
``m_cand_tlast``             out   1      last candidate of the node
``hclk``                     in    1      fabric clock, 500 MHz, asynchronous to clk
``hresetn``                  in    1      fabric reset, active low, released on hclk
``hsel``                     in    1      AHB-Lite select
``haddr``                    in    16     byte address
``htrans``                   in    2      transfer type
``hwrite``                   in    1      write
``hsize``                    in    3      transfer size, only 2 (word) is legal
``hwdata``                   in    32     write data
``hready``                   in    1      bus ready
``hreadyout``                out   1      slave ready
``hresp``                    out   1      1 for ERROR
``hrdata``                   out   32     read data
``scan_en``                  in    1      scan shift enable, 0 in functional mode
``scan_in``                  in    16     scan chain inputs
``scan_out``                 out   16     scan chain outputs
============================ ===== ====== ============================================

Every stream and AHB port meets a flip-flop with no logic between, with
these exceptions. ``s_logit_tready`` and ``m_cand_tvalid`` are gated by the
core's synchronized reset. ``hreadyout`` is set from the address phase
(``hsel``, ``htrans`` and ``hready``) through a few gates, because a slave
must be able to insert a wait state in the cycle after an address phase and
must not insert one after an IDLE transfer.

AHB-Lite map
------------

The map is word addressed. Only 32-bit accesses (``hsize`` = 2) to a mapped
word are legal. Any other size, or an unmapped address, gets a two-cycle
ERROR response and has no effect. IDLE and BUSY transfers get a zero-wait
OKAY. Writes to read-only registers are ignored and get OKAY.

=============== ========== ====== =================================================
Address         Name       Access Contents
=============== ========== ====== =================================================
0x0000          ``ID``     RO     bits 31:16 ``0x4C50``, bits 15:8 ``K``, bits 7:0 ``0x01``
0x0004          ``STATUS`` RO     bit 0: a commit is waiting for the next node start
0x0008          ``COMMIT`` WO     any write copies the shadow set to the committed set; reads 0
0x0010          ``FACTOR_PLAIN``   RW  bits 15:0, shadow, reset 0x3FB9 (log2 e)
0x0014          ``FACTOR_PEN_POS`` RW  bits 15:0, shadow, reset 0x3FB9
0x0018          ``FACTOR_PEN_NEG`` RW  bits 15:0, shadow, reset 0x3FB9
0x001C          ``TOP_P``  RW     bits 16:0, shadow, reset 0x10000; above 0x10000 stored as 0x10000
0x0020 - 0x002C ``ACTIVE`` RO     the committed factors and p, in the same order
0x0100 + 4n     ``DESC``   RW     bits 3:0: ancestor count of node n (0 to 63)
0x0800 + 32n + 4w ``ANCESTOR`` RW word w (0 to 7) of node n's 256-bit row; ancestor i is
                                  bits 17i+16:17i of the row, bit 255 is unused
0x4000 + 4j     ``BITMAP`` RW     bits 32j+31:32j of the context bitmap, token t at bit t
=============== ========== ====== =================================================

Unused bits read as 0. Reset does not clear ``ANCESTOR`` or ``BITMAP``,
which are held in macros.

At reset the committed set equals the shadow set's reset values.
