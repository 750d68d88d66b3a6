First whole sign-off runs of the routed top and the rebuilt slice
=================================================================

RTL change after freeze
-----------------------

The top's ``rtl`` check could not run: reading the RTL, it met cells that no
Liberty file or macro describes (``$mem_v2``), and its fallback reader stopped
on the package. The scheduler's length-code queue of each crosspoint
(``entry_n`` in ``xbar_out_sched``) was an unpacked array whose entries are
written each on a clock gate of its own. Synthesis maps it to registers, but
the memory mapping that the check uses refuses a memory whose write ports
have different clocks::

    Not mapping memory \g_stream[8].u_sched.g_point[4].entry_n in module
    \xbar_tile (write clock 1 is incompatible with other clocks).

The array is now packed, which is no memory to any tool. The logic is the
same: the twelve bench runs pass in the simulator and under the sign-off
command's bench check, and the check's own read of the RTL maps every
memory. The layout and the sign-off run below were made from the RTL before
this change, so their ``rtl`` item stays open until the top is built again.
