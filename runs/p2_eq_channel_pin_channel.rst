P2: the pin channel between the burst buffers
=============================================

The plan places the two burst buffers face to face across a pin channel of about 100 um, which
holds their read registers and tie cells. With the placer free to fill the channel, the logic of
the whole partition crowded into it, about 900 nets had to leave it, and global routing overflowed
above the SRAMs (418 overflows). A soft placement blockage over the channel made it worse (2,223),
because the wrapper cells were then pushed out and their nets crossed the SRAMs.

The fix is an exclusive region over the channel that holds the cells of the two wrappers (read
registers, enable gates, tie cells and the buffers that repair adds on their nets) and nothing
else. Only about 160 nets then leave the channel, all through its east end, and global routing has
no overflow.

=============================== =========================
channel contents                global-route overflow
=============================== =========================
free                            418
soft blockage                   2,223
exclusive region, wrappers only 0
=============================== =========================

The floorplan check holds the channel to this rule (``channel contents``) on every placement.
