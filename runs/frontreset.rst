Register front end reset during a held access
=============================================

Reading the register front end after the first top sign-off showed that its
core side raised the acknowledge level for any access that ended, even one
whose request level had fallen because ``reg_rst_n`` was pulsed alone. The
one mutant left alive at the top (a tap write taking the data of a later
request) needs the same situation.

The testbench run ``frontreset`` (commit c66549f) pulses ``reg_rst_n`` at its
minimum length while a tap write waits for the tap memory behind the table
builder, then raises an ID read in the second ``reg_clk`` cycle after the
release, with write data that differs from the tap write's in every bit. The
window is about 16 ``core_clk`` cycles, so the run sets ``reg_clk`` to 0.5 ns.
Four cases place the reset 6, 10, 14 and 18 ``reg_clk`` cycles after the tap
write's request, and a probe kept outside the repository showed the reset and
the new request inside the wait in all four.

============================================ ===================== =====================
check                                        RTL of 0e7e114        RTL of f80ad8c
============================================ ===================== =====================
ID read gives 0x54584645                     fails, reads 0, 4 of 4 passes
interrupted tap word old or new, others kept passes                passes
no ``reg_ack`` while ``reg_rst_n`` asserted  passes                passes
same run on the mutant of the tap write data fails, 3 of 4 cases   fails, 3 of 4 cases
============================================ ===================== =====================

In the failing case the ID read was answered by the interrupted write's
acknowledge, with read data 0, and was never carried out. At the specified
100 MHz ``reg_clk`` the minimum reset alone lasts about 88 ``core_clk``
cycles, longer than any access waits, so the case needs a much faster
``reg_clk``.

Fix (commit f80ad8c). The front end's core side marks an access that is
still open when the request level falls, and ends it without an
acknowledge. The next request is then carried out on its own once that
access has ended. The top was synthesized, laid out and signed off again on
this RTL; the partition's RTL did not change.
