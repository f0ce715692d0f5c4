s/case ({skip, beat_issue})/case ({1'b0, beat_issue})/
