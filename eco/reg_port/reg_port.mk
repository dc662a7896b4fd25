# The register front end's mend, applied to the copies of the sources that release 3.0's top and
# the grade's error insertion top are built from: an access that the core finished before its
# own reset is acknowledged and not carried out again, with its own read data; a request whose
# acknowledge was shown is not taken again after a reset of the front end; and no request is
# taken while the front end sees its reset. Releases 1.0, 1.1 and 2.0 keep release 1.1's front end.
REG_PORT_PATCHES := eco/reg_port/reg_if.patch
