Release 1.x engineering changes
===============================

The folder release_1.3 holds the files of engineering changes 1 to 3 as they stand in the tree of commit 6b918f2 (release 1.3): the RTL patches, the ECO stage scripts and make includes, the levels' configurations, limits and constraints, and the patches that take each fix out again for the fault tests.
Each file lies at its path in that tree below release_1.3.
They run only in a checkout of commit 6b918f2, where ``make signoff`` applies them to the released databases (Release notes).
Revision 2.0's layout needs none of them, and neither its build nor CI reads this folder.
