Build rc4
=========

Build rc4 lays out all four levels of the mended RTL again from the files
of commit fa676ca, since build rc3's databases are not on the machine
that builds it. It is made with ``make`` in this checkout's build folder
at 8 threads a layout run, two runs side by side on 15 cores: revision
A's slice and top up to its grid beside revision B's slice and views,
then revision B's top up to its port clock stage beside revision A's top
(run at nice 4) to its final database.

It differs from rc3 in its flow files: the slices' and tops' ECO stages
run the ECO script of commit fa676ca, where rc3's slices and first top
ECOs ran an earlier one (runs/top_eco_rc3.rst), and revision B's second
ECO pass chooses its early group before the useful skew step
(doc/specification.rst, the ECO).

Stage times
-----------

Filled in as the stages finish.
