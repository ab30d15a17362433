# ----------------------------------------------------------------------
# commits_one_more.sed    One committed copy over the limit
# ----------------------------------------------------------------------

s/assign committed_room = committed < 3'(COMMIT_LIMIT);/assign committed_room = committed < 3'(COMMIT_LIMIT + 1);/
