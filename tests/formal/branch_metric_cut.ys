# Branch metric product cut

# Merge the miter's product copies into the units' own multipliers
# Mark the units' multipliers keep first, so that every merge removes the copy and a copy left over shows
# a product that the units no longer write as the lemma does.
select -set products t:$check r:FLAVOR=assume %i %ci*:-$dff,$dffe t:$mul %i
select -assert-count 9 @products
setattr -set keep 1 t:$mul @products %d
opt_merge
setattr -unset keep t:$mul
opt_clean
select -assert-none @products

# Cut the merged multipliers, which the lemma's assumptions now relate
select -set cut t:$check r:FLAVOR=assume %i %ci*:-$dff,$dffe t:$mul %i
select -assert-count 9 @cut
cutpoint @cut
opt_clean
