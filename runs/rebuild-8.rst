Run rebuild-8: release 1.0 from an empty folder
===============================================

A fresh clone of the repository at commit 738bc30, with an empty build
folder, ran ``make gds views THREADS=12``. This is the release 1.0 flow as
released, and the database that the release 1.1 ECO starts from. The tool
runs took 157 minutes in all, of which the route stage took 35 minutes of
detailed routing.

Every stage gave release-7's figures. The route stage ended with no
overflow, 0 router violations and, extracted, -16.7 ps of setup at SS and
-10.8 ps of hold at FF. The three ECO rounds then gave::

    eco: before: ss setup WNS -8.1 ps, TNS -59.7 ps
    eco: before: ff hold WNS -14.4 ps, TNS -70.6 ps
    finish: extracted: ss setup WNS 14.6 ps, TNS 0.0 ps
    finish: extracted: ss hold WNS 20.2 ps, TNS 0.0 ps
    finish: extracted: ff hold WNS 6.5 ps, TNS 0.0 ps

The final layout has 118,816 standard cells over 17,432.8 um2, as in
release-7. The route stage's parasitics file differs from release-7's in
its body, so equal figures, not equal files, are what this run shows.
Sign-off was not run on this build.
