DRC coverage of release 2.0
===========================

Sign-off's ``drc`` check runs the kit's deck on 69 of the die's 345 windows,
drawn by ``--seed``; the sampling is the command's own, and a draw passes only
when the deck finds no marker outside the rules that stock blocks break too.
The grade is a new layout, so release 1.1's draws say nothing of it. This
record gives the draws made on the grade's layout, the windows that they
reached, and the windows that no draw reached.

Draws
-----

* seed 0: run release-2.0 (clone of 541bf49, its build), with ``--release``;
* seeds 1 to 8, 61 and 92: ``signoff run signoff/ostrich_rwe_grade.toml
  --only drc --seed N -j J --out FOLDER`` on the working build of commit
  baea70b's flow, two at a time beside run release-2.0 and CI, at two
  threads (seeds 1 to 8, 1,128 to 1,710 s each) and at three (seeds 61 and
  92, 850 and 882 s).

The working build's grade layout is run release-2.0's: the final DEF is the
same file byte for byte, and the GDS is the same record for record but for
the date records of the library and its structures. Every draw passed with
no marker judged. Each of the eleven draws set aside between 120,306 and
127,567 markers in 13 to 16 rules that stock blocks break too.

Seeds 1 to 8 were taken in order. Seeds 61 and 92 were chosen from stopped
draws, as for release 1.1: the draws of seeds 1 to 21 and of release 1.1's
later seeds (45 to 131) were started with one thread and stopped once they
had written their window files, before the deck ran on the first, and their
windows were placed on the grid; the two seeds that reached the most
windows not yet drawn were then run in full. The stopped draws ran no deck
and count for nothing here, and the script that placed their windows is not
committed. The draws stopped at about 17:50, to leave the release run's
record to be written; the next seeds by the same choice
would have been 46 (7 new windows) and 100 (6).

Windows reached
---------------

``scripts/drc_windows.py`` (its rules are given in run record "DRC coverage
of release 1.1"), run with ``--def`` on the grade's final DEF over the
eleven draws' folders, gave::

   release-2.0/build/signoff/ostrich_rwe_grade: drc pass, 69 windows, 69 not drawn before
   draws/grade-drc-seed-1: drc pass, 69 windows, 54 not drawn before
   draws/grade-drc-seed-2: drc pass, 69 windows, 43 not drawn before
   draws/grade-drc-seed-3: drc pass, 69 windows, 34 not drawn before
   draws/grade-drc-seed-4: drc pass, 69 windows, 20 not drawn before
   draws/grade-drc-seed-5: drc pass, 69 windows, 13 not drawn before
   draws/grade-drc-seed-6: drc pass, 69 windows, 10 not drawn before
   draws/grade-drc-seed-7: drc pass, 69 windows, 12 not drawn before
   draws/grade-drc-seed-8: drc pass, 69 windows, 12 not drawn before
   draws/grade-drc-seed-61: drc pass, 69 windows, 11 not drawn before
   draws/grade-drc-seed-92: drc pass, 69 windows, 8 not drawn before
   distinct windows: 286 of 345 (23 columns x 15 rows, column and row counted from the south-west corner)
   never drawn: (0,0), (0,2), (0,8), (0,12), (0,13), (0,14), (1,8), (1,9), (1,14), (2,0), (2,1), (2,2), (2,12), (4,0), (4,3), (5,0), (5,3), (5,13), (6,7), (6,14), (7,0), (7,1), (7,3), (7,11), (7,12), (7,13), (7,14), (8,0), (8,1), (8,11), (9,12), (9,14), (10,0), (10,1), (10,2), (10,13), (11,0), (11,13), (12,0), (14,0), (15,0), (16,5), (17,0), (18,5), (19,0), (19,5), (19,14), (20,0), (20,1), (20,14), (21,0), (21,1), (21,14), (22,1), (22,4), (22,5), (22,9), (22,13), (22,14)
   never drawn, holding logic cells (count by cell origin): (0,0) 1, (0,8) 190, (1,8) 227, (1,9) 227, (1,14) 177, (2,0) 1, (4,0) 18, (4,3) 212, (5,0) 1, (5,3) 92, (6,7) 249, (6,14) 45, (7,0) 1, (7,3) 34, (7,11) 60, (8,0) 65, (8,1) 120, (8,11) 94, (9,12) 177, (9,14) 60, (10,0) 15, (10,1) 110, (10,2) 223, (10,13) 2, (11,0) 207, (11,13) 98, (12,0) 219, (14,0) 94, (15,0) 119, (16,5) 377, (17,0) 294, (18,5) 290, (19,0) 125, (19,5) 328, (20,0) 1, (20,1) 49, (22,1) 1, (22,4) 294, (22,5) 264, (22,9) 271, (22,13) 67
   never drawn, holding no logic cell: 18

So 286 of the 345 windows were drawn, all clean, and 59 were not. Of
these, 18 hold no logic cell (fill, decap and tap cells only), and 41 hold
logic cells, counted by the cell's origin: they are unchecked by DRC.
Twenty-three of the 41 lie along the die's edges (row 0 on the south, row 14
on the north, columns 0 and 22), which hold the port registers, pins and
the SRAM rows; the others are in the band and the lanes. These 41 windows
stand as an open item of the grade (README, section Closed and open).
