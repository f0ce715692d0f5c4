s/case ({skip_idle, beat_issue})/case ({1'b0, beat_issue})/
s/case ({skip_ready, beat_issue})/case ({1'b0, beat_issue})/
