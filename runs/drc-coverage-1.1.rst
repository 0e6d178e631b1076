DRC coverage of release 1.1
===========================

Sign-off's ``drc`` check runs the kit's deck on 69 of the die's 345 windows,
drawn by ``--seed``; the sampling is the command's own, and a draw passes only
when the deck finds no marker outside the rules that stock blocks break too.
Run release-1.1 drew seed 0 on the ECO'd layout. This record gives the further
draws made on the same layout, and how many of the 345 windows they reached.

Draws
-----

Every draw ran ``signoff run signoff/ostrich_rwe_eco.toml --only drc --seed N
-j 3 --out FOLDER`` on an ECO'd layout of release 1.1, two to four at a time:

* seed 0: run release-1.1 (clone of e3a309a, its build);
* seeds 1 to 18: release-1.1-rc1's build (clone of c0ca362), whose ECO'd
  layout comes from the same start, change table and scripts;
* seeds 21, 45, 46, 61, 68, 69, 70, 71, 75, 92, 100, 101, 113, 116, 119, 131, 146, 156, 157, 167, 169, 170, 176 and 218: run release-1.1's build, after that run, from its clone of
  e3a309a.

The ECO'd DEF of run release-1.1's build and that of this checkout's build
are the same file, byte for byte. Every draw passed with no marker judged.
Each of the 43 draws set aside between 116,728 and 127,973 markers in 13
to 16 rules that stock blocks break too, and took 798 to 1,402 s at three
threads (seed 218, run last and alone at ``-j 8``, 393 s).

Seeds after 18 were not taken in order. To find seeds that reach windows not
yet drawn, the draw of each seed from 19 to 299 was started with one thread
and stopped once it had written its window files (they are all written
before the deck runs on the first), and the windows of each were placed on the
grid; these stopped draws ran no deck and count for nothing here. The seeds
above were then run in full. The script that placed the stopped draws'
windows is not committed; the count below comes only from the full draws.

Windows reached
---------------

``scripts/drc_windows.py`` reads each draw's ``report.json`` (the drc check
must have passed, with its note on the windows drawn) and its window files,
and places each window on the die's grid of 23 columns by 15 rows by the
middle of its short shapes' bounding box. It fails on a draw whose windows do
not match its note, on two windows of one draw on one grid place, and on a
window whose centre lies within 1 um of an inner grid line. Run as::

   $PYTHON_EXE scripts/drc_windows.py --jobs N FOLDER ...

over the folders of all 43 draws, it gave::

   rc12/build/signoff/ostrich_rwe_eco: drc pass, 69 windows, 69 not drawn before
   rc11/build/signoff/eco-drc-seed-1: drc pass, 69 windows, 53 not drawn before
   rc11/build/signoff/eco-drc-seed-2: drc pass, 69 windows, 41 not drawn before
   rc11/build/signoff/eco-drc-seed-3: drc pass, 69 windows, 35 not drawn before
   rc11/build/signoff/eco-drc-seed-4: drc pass, 69 windows, 18 not drawn before
   rc11/build/signoff/eco-drc-seed-5: drc pass, 69 windows, 13 not drawn before
   rc11/build/signoff/eco-drc-seed-6: drc pass, 69 windows, 10 not drawn before
   rc11/build/signoff/eco-drc-seed-7: drc pass, 69 windows, 14 not drawn before
   rc11/build/signoff/eco-drc-seed-8: drc pass, 69 windows, 12 not drawn before
   rc11/build/signoff/eco-drc-seed-9: drc pass, 69 windows, 4 not drawn before
   rc11/build/signoff/eco-drc-seed-10: drc pass, 69 windows, 3 not drawn before
   rc11/build/signoff/eco-drc-seed-11: drc pass, 69 windows, 4 not drawn before
   rc11/build/signoff/eco-drc-seed-12: drc pass, 69 windows, 6 not drawn before
   rc11/build/signoff/eco-drc-seed-13: drc pass, 69 windows, 4 not drawn before
   rc11/build/signoff/eco-drc-seed-14: drc pass, 69 windows, 3 not drawn before
   rc11/build/signoff/eco-drc-seed-15: drc pass, 69 windows, 1 not drawn before
   rc11/build/signoff/eco-drc-seed-16: drc pass, 69 windows, 1 not drawn before
   rc11/build/signoff/eco-drc-seed-17: drc pass, 69 windows, 4 not drawn before
   rc11/build/signoff/eco-drc-seed-18: drc pass, 69 windows, 2 not drawn before
   rc12/build/signoff/eco-drc-seed-21: drc pass, 69 windows, 5 not drawn before
   rc12/build/signoff/eco-drc-seed-92: drc pass, 69 windows, 5 not drawn before
   rc12/build/signoff/eco-drc-seed-61: drc pass, 69 windows, 4 not drawn before
   rc12/build/signoff/eco-drc-seed-75: drc pass, 69 windows, 4 not drawn before
   rc12/build/signoff/eco-drc-seed-69: drc pass, 69 windows, 3 not drawn before
   rc12/build/signoff/eco-drc-seed-119: drc pass, 69 windows, 3 not drawn before
   rc12/build/signoff/eco-drc-seed-45: drc pass, 69 windows, 2 not drawn before
   rc12/build/signoff/eco-drc-seed-68: drc pass, 69 windows, 2 not drawn before
   rc12/build/signoff/eco-drc-seed-70: drc pass, 69 windows, 2 not drawn before
   rc12/build/signoff/eco-drc-seed-100: drc pass, 69 windows, 2 not drawn before
   rc12/build/signoff/eco-drc-seed-170: drc pass, 69 windows, 0 not drawn before
   rc12/build/signoff/eco-drc-seed-101: drc pass, 69 windows, 1 not drawn before
   rc12/build/signoff/eco-drc-seed-169: drc pass, 69 windows, 1 not drawn before
   rc12/build/signoff/eco-drc-seed-176: drc pass, 69 windows, 1 not drawn before
   rc12/build/signoff/eco-drc-seed-46: drc pass, 69 windows, 1 not drawn before
   rc12/build/signoff/eco-drc-seed-71: drc pass, 69 windows, 1 not drawn before
   rc12/build/signoff/eco-drc-seed-113: drc pass, 69 windows, 1 not drawn before
   rc12/build/signoff/eco-drc-seed-116: drc pass, 69 windows, 1 not drawn before
   rc12/build/signoff/eco-drc-seed-131: drc pass, 69 windows, 1 not drawn before
   rc12/build/signoff/eco-drc-seed-146: drc pass, 69 windows, 1 not drawn before
   rc12/build/signoff/eco-drc-seed-156: drc pass, 69 windows, 1 not drawn before
   rc12/build/signoff/eco-drc-seed-157: drc pass, 69 windows, 1 not drawn before
   rc12/build/signoff/eco-drc-seed-167: drc pass, 69 windows, 1 not drawn before
   rc12/build/signoff/eco-drc-seed-218: drc pass, 69 windows, 1 not drawn before
   distinct windows: 342 of 345 (23 columns x 15 rows, column and row counted from the south-west corner)
   never drawn: (21,0), (22,13), (22,14)

In that output ``rc12`` is the folder of run release-1.1's clone and
``rc11`` that of release-1.1-rc1's. 342 of the 345 windows were drawn, all
clean. The three never drawn are (21,0), (22,13) and (22,14), at the east
end of the south edge and in the north-east corner. On
the ECO'd layout they hold no logic cell, only fill, decap and tap cells
(counted from the ECO'd DEF by cell centre). None of the 206 stopped draws
of seeds 19 to 231 would have reached them (those before seed 142 placed by
an earlier method that used the bounding box of one layer), so more seeds
are unlikely to; these three windows have had no DRC.

Release 1.0's layout
--------------------

On release 1.0's layout 32 draws (seeds 0 to 31) reached 309 windows by the
earlier count of run record "Release 1.0 repeated on a replaced machine",
which placed windows by the bounding box of a layer and is not the count of
``scripts/drc_windows.py``. Release 1.0's layout was not drawn again. The
ECO'd layout holds release 1.0's layout unchanged but for the ECO's cells,
spares and the fill around them.
